#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_lef_order.py: hand-off LEF against pin order, netlist and die
# -----------------------------------------------------------------------------
r"""Usage: check_lef_order.py --lef egx.lef --order PIN_ORDER.txt --netlist egx.v
          --def FINAL.def [--clocks PORT...]

Reads the PIN statements of the hand-off LEF in file order. The signal pins
must follow the pin order list exactly, each on the edge, layer and x of its
row, with the supply pins after them. The clock ports (--clocks, the list
that make gives flow/lef_order.py) must be USE CLOCK at their place in the
order and every other signal pin USE SIGNAL. Every port of the netlist must
be a LEF pin exactly once with the same direction, and the SIZE must equal
the die of the final DEF.

Exits 0 when every check passes, 1 on a failed check, 2 when an input can't
be read or a check can't finish. Seen to fail on a LEF with the pins
lnk_tx0_data[0] and lnk_tx0_data[1] swapped:

    python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
      pins = re.findall(r'  PIN lnk_tx0_data\[[01]\]\n.*?\n  END lnk_tx0_data\[[01]\]\n', text, re.S); \
      text = text.replace(pins[0], '@').replace(pins[1], pins[0]).replace('@', pins[1]); \
      open(sys.argv[2], 'w').write(text)" build/handoff/egx.lef /tmp/swapped.lef
    check_lef_order.py --lef /tmp/swapped.lef ...
    # FAIL pin order: signal pin 256 of the LEF is lnk_tx0_data[1], the order gives
    #   lnk_tx0_data[0]
    # FAIL pin places: 2 of 4417 pins off their row, lnk_tx0_data[1] is M7 at ...

and on a LEF whose SIZE is one row taller than the die:

    sed 's/^  SIZE 507.384 BY 190.35 ;/  SIZE 507.384 BY 190.62 ;/' build/handoff/egx.lef \
      > /tmp/size.lef
    check_lef_order.py --lef /tmp/size.lef ...
    # FAIL size: LEF 507.384 x 190.620 um, final DEF die 507.384 x 190.350 um
"""
import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "flow"))
from chain_table import InputError, bus_range, statements  # noqa: E402

SUPPLY_USES = {"POWER", "GROUND"}
PIN_KEYWORDS = {"DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "END"}
TOLERANCE = 0.0005


class Failures:
    def __init__(self):
        self.count = 0
        self.total = 0

    def check(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        self.total += 1
        if not passed:
            self.count += 1


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")


def read_lef(path):
    macro = {"name": None, "size": None, "pins": []}
    pin = None
    closed = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if pin is not None:
                if words[0] not in PIN_KEYWORDS:
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}' in pin {pin['name']}")
                if words[0] == "END" and words[1:] == [pin["name"]]:
                    macro["pins"].append(pin)
                    pin = None
                elif words[0] in ("DIRECTION", "USE") and len(words) == 2:
                    pin[words[0].lower()] = words[1]
                elif words[0] == "LAYER" and len(words) == 2:
                    pin["shapes"].append([words[1], []])
                elif words[0] == "RECT" and len(words) == 5 and pin["shapes"]:
                    pin["shapes"][-1][1].append([float(value) for value in words[1:]])
                elif words[0] in ("DIRECTION", "USE", "LAYER", "RECT"):
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
                continue
            if words[0] == "MACRO":
                if macro["name"] is not None:
                    raise InputError(f"{path} holds more than one macro")
                macro["name"] = words[1]
            elif words[0] == "SIZE" and macro["name"]:
                if len(words) != 4 or words[2] != "BY":
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro["name"]:
                if len(words) != 2:
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
                pin = {"name": words[1], "direction": None, "use": None, "shapes": [], "line": number}
            elif words[0] == "END" and words[1:] == [macro["name"]]:
                closed = True
    if pin is not None:
        raise InputError(f"{path}: pin {pin['name']} has no END")
    if macro["name"] is None or not closed:
        raise InputError(f"{path} holds no whole MACRO")
    if macro["size"] is None:
        raise InputError(f"{path}: macro {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise InputError(f"{path}: macro {macro['name']} has no pins")
    return macro


def read_order(path):
    rows = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit() or fields[1] not in ("south", "north"):
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            if int(fields[0]) != len(rows):
                raise InputError(f"{path}:{number}: index {fields[0]} follows {len(rows) - 1}")
            rows.append({"name": fields[4], "edge": fields[1], "layer": fields[2], "x": float(fields[3])})
    if not rows:
        raise InputError(f"{path} lists no pins")
    return rows


def read_ports(path):
    ports = {}
    with open_text(path) as handle:
        text = handle.read()
    for words in statements(text):
        if words[0] not in ("input", "output", "inout"):
            continue
        try:
            bits, at = bus_range(words, 1)
        except (IndexError, ValueError):
            raise InputError(f"{path}: cannot read '{' '.join(words[:10])}'")
        for name in words[at:]:
            if name == ",":
                continue
            for port in ([f"{name}[{bit}]" for bit in bits] if bits is not None else [name]):
                if port in ports:
                    raise InputError(f"{path}: port {port} is declared twice")
                ports[port] = words[0].upper()
    if not ports:
        raise InputError(f"{path} declares no ports")
    return ports


def read_die(path):
    units = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if units is None or len(points) != 2:
                    raise InputError(f"{path}: cannot read '{line.strip()}'")
                (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                return (x1 - x0) / units, (y1 - y0) / units
            elif words[:1] == ["COMPONENTS"]:
                break
    raise InputError(f"{path} has no DIEAREA ahead of its components")


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def check_order(failures, signal, order):
    names = [pin["name"] for pin in signal]
    expected = [row["name"] for row in order]
    for position, (found, wanted) in enumerate(zip(names, expected)):
        if found != wanted:
            failures.check(False, f"pin order: signal pin {position} of the LEF is {found}, the order gives {wanted}")
            return
    if len(names) != len(expected):
        failures.check(False, f"pin order: {len(names)} signal pins in the LEF, {len(expected)} in the order")
        return
    failures.check(True, f"pin order: {len(names)} signal pins in the order of the list")


def check_places(failures, signal, order, height):
    """Edge, layer and x of every pin, against the die height of the DEF."""
    misplaced = []
    for pin, row in zip(signal, order):
        rects = [(layer, rect) for layer, rects in pin["shapes"] for rect in rects]
        if len(rects) != 1:
            misplaced.append(f"{pin['name']} has {len(rects)} shapes")
            continue
        layer, (x0, y0, x1, y1) = rects[0]
        edge_y = y0 if row["edge"] == "south" else y1
        wanted_y = 0.0 if row["edge"] == "south" else height
        if layer != row["layer"] or abs((x0 + x1) / 2 - row["x"]) > TOLERANCE or abs(edge_y - wanted_y) > TOLERANCE:
            misplaced.append(f"{pin['name']} is {layer} at ({(x0 + x1) / 2:.3f}, {edge_y:.3f}), the order "
                             f"gives {row['layer']} at ({row['x']:.3f}, {wanted_y:.3f}) on the {row['edge']} edge")
    failures.check(not misplaced, f"pin places: {len(misplaced)} of {len(signal)} pins off their row"
                   + (f", {misplaced[0]}" if misplaced else ""))


def check_clocks(failures, signal, order, clocks):
    position = {row["name"]: index for index, row in enumerate(order)}
    for clock in clocks:
        if clock not in position:
            failures.check(False, f"clock {clock}: not in the pin order")
            continue
        index = position[clock]
        pin = signal[index] if index < len(signal) else None
        placed = pin is not None and pin["name"] == clock
        use = pin["use"] if placed else None
        failures.check(placed and use == "CLOCK", f"clock {clock}: LEF pin {index}, "
                       + (f"USE {use}" if placed else "another pin is there"))
    others = [pin["name"] for pin in signal if pin["name"] not in clocks and pin["use"] != "SIGNAL"]
    failures.check(not others, f"signal use: {len(others)} other pins not USE SIGNAL"
                   + (f", {others[0]} first" if others else ""))


def check_ports(failures, pins, ports):
    seen = {}
    for pin in pins:
        seen[pin["name"]] = seen.get(pin["name"], 0) + 1
    twice = sorted(name for name, count in seen.items() if count > 1)
    failures.check(not twice, f"pins once: {len(twice)} LEF pins given more than once"
                   + (f", {twice[0]} first" if twice else ""))
    signal = {pin["name"]: pin for pin in pins if pin["use"] not in SUPPLY_USES}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    failures.check(not missing and not extra, f"netlist ports: {len(ports)} ports, {len(missing)} missing "
                   f"from the LEF, {len(extra)} LEF pins that are no port"
                   + (f", {(missing + extra)[0]} first" if missing or extra else ""))
    turned = sorted(name for name in set(ports) & set(signal) if signal[name]["direction"] != ports[name])
    failures.check(not turned, f"directions: {len(turned)} pins differ from the netlist"
                   + (f", {turned[0]} first" if turned else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clocks", nargs="*", default=[])
    arguments = parser.parse_args()

    try:
        macro = read_lef(arguments.lef)
        order = read_order(arguments.order)
        ports = read_ports(arguments.netlist)
        die = read_die(arguments.def_file)
    except (InputError, ValueError) as error:
        print(f"FAIL lef_order: {error}")
        sys.exit(2)

    failures = Failures()
    pins = macro["pins"]
    supply = [index for index, pin in enumerate(pins) if pin["use"] in SUPPLY_USES]
    signal = [pin for pin in pins if pin["use"] not in SUPPLY_USES]

    check_order(failures, signal, order)
    check_places(failures, signal, order, die[1])
    check_clocks(failures, signal, order, arguments.clocks)
    trailing = supply == list(range(len(signal), len(pins)))
    failures.check(bool(supply) and trailing, f"supply pins: {len(supply)}, "
                   + ("after every signal pin" if trailing else "not all after the signal pins"))
    check_ports(failures, pins, ports)

    width, height = macro["size"]
    failures.check(abs(width - die[0]) < TOLERANCE and abs(height - die[1]) < TOLERANCE,
                   f"size: LEF {width:.3f} x {height:.3f} um, final DEF die {die[0]:.3f} x {die[1]:.3f} um")

    if failures.count:
        print(f"FAIL lef_order: {failures.count} of {failures.total} checks failed for {arguments.lef}")
        sys.exit(1)
    print(f"PASS lef_order: {failures.total} checks of {arguments.lef}, {len(pins)} pins")


if __name__ == "__main__":
    main()
