#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py: placed design against floorplan and scan targets
# -----------------------------------------------------------------------------
"""Usage: check_floorplan.py --def PLACED.def --settings flow/settings.mk
          --chains CHAINS.txt --pins PIN_ORDER.txt --lef LEF... [--pending signoff/pending]

Exits 0 when every check passes or is open under a floorplan_* row of the
pending list (--pending), 1 on a failed check, 2 when an input can't be read
or a check can't finish. Seen to fail on a placed DEF with
one south pin moved out of order:

    python3 -c "import re, sys; text = open(sys.argv[1]).read();
    open(sys.argv[2], 'w').write(re.sub(r'(- lnk_tx0_data\\[0\\] .*?FIXED \\( )\\d+',
    r'\\g<1>400000', text, count=1, flags=re.S))" PLACED.def /tmp/moved.def
    check_floorplan.py --def /tmp/moved.def ...   # FAIL south edge: pin order

and on a placed DEF whose die or first row leaves the fixed outline:

    sed 's/^DIEAREA.*/DIEAREA ( 0 0 ) ( 508000 190350 ) ;/' PLACED.def > /tmp/die.def
    check_floorplan.py --def /tmp/die.def ...     # FAIL die ... is the fixed outline
    sed 's/^\(ROW ROW_0 .* DO\) 9316/\1 9400/' PLACED.def > /tmp/row.def
    check_floorplan.py --def /tmp/row.def ...     # FAIL rows span ... the fixed core
"""
import argparse
import fnmatch
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "flow"))
import pin_order  # noqa: E402

UTILIZATION_RANGE = (57.0, 68.0)
ASPECT_RANGE = (2.5, 2.9)
ROW_HEIGHT = 0.27
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
NORTH_PREFIXES = ("reg_clk", "scan_clk", "rst_", "test_mode", "scan_en", "occ_start",
                  "scan_in", "scan_out", "csr_")
ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270",
                "FW": "MX90", "FE": "MY90"}


class Failures:
    def __init__(self, pending):
        self.count = 0
        self.open = 0
        self.pending = pending
        self.used = set()

    def check(self, passed, text, key=None):
        if not passed and key in self.pending:
            print(f"OPEN {text} [pending {key}: {self.pending[key]}]")
            self.open += 1
            self.used.add(key)
            return
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        if not passed:
            self.count += 1


# Rows of the pending list whose key has no colon belong to the project's own
# checks; this script reads those that start with "floorplan_".
def read_pending(path):
    rows = {}
    if path is None:
        return rows
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0].startswith("floorplan_") and ":" not in fields[0]:
                rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Cell sizes, pin directions and pin centres of every LEF macro."""
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif macro and words[0] == "CLASS" and pin is None:
                    cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    cells[macro]["pins"][pin] = {"dir": "", "use": "SIGNAL", "x": []}
                elif pin and words[0] == "DIRECTION":
                    cells[macro]["pins"][pin]["dir"] = words[1]
                elif pin and words[0] == "USE":
                    cells[macro]["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "RECT":
                    cells[macro]["pins"][pin]["x"].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif macro and words[1] == macro:
                        macro = None
    return cells


def statements(lines):
    """Joins DEF lines into statements that end with a semicolon."""
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "wire_layers": set()}
    section = None
    with open(path) as handle:
        lines = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                design["dbu"] = float(words[3])
            elif head == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy ;
                design.setdefault("rows", []).append(
                    (float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif head == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif head in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                section = head
                lines = []
            elif head == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, statements(lines))
                section = None
            elif section:
                lines.append(line)
    return design


def parse_section(design, section, items):
    for text in items:
        if section == "COMPONENTS" and text.startswith("-"):
            words = text.split()
            name, master = unescape(words[1]), words[2]
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", text)
            design["components"][name] = {
                "master": master,
                "at": (float(place.group(2)), float(place.group(3))) if place else None,
                "orient": place.group(4) if place else None,
                "halo": [float(value) for value in halo.groups()] if halo else None}
        elif section == "PINS" and text.startswith("-"):
            name = unescape(text.split()[1])
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            use = re.search(r"\+ USE (\w+)", text)
            direction = re.search(r"\+ DIRECTION (\w+)", text)
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "at": (float(place.group(2)), float(place.group(3))) if place else None,
                "use": use.group(1) if use else "SIGNAL",
                "dir": direction.group(1) if direction else ""}
        elif section == "NETS" and text.startswith("-"):
            name = unescape(text.split()[1])
            body = text.split("+")[0]
            design["nets"][name] = [(unescape(inst), pin) for inst, pin in
                                    re.findall(r"\( (\S+) (\S+) \)", body)]
            for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", text):
                design["wire_layers"].add(layer)
        elif section == "BLOCKAGES" and "PLACEMENT" in text:
            numbers = [float(value) for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", text)
                       for value in pair]
            design["blockages"].append(("SOFT" in text, numbers[:4]))


def box_of(component, cells, dbu):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return [x / dbu, y / dbu, x / dbu + width, y / dbu + height]


# Boxes that only share an edge do not overlap; EDGE absorbs the rounding of
# database units converted to um
EDGE = 1e-6


def overlaps(first, second):
    return (first[0] < second[2] - EDGE and second[0] < first[2] - EDGE and
            first[1] < second[3] - EDGE and second[1] < first[3] - EDGE)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def check_outline(design, cells, settings, result):
    """Holds the die and the rows to the fixed outline of the settings."""
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    fixed_die = [float(value) for value in settings["DIE_AREA"].split()]
    fixed_core = [float(value) for value in settings["CORE_AREA"].split()]
    if len(fixed_die) != 4 or len(fixed_core) != 4:
        raise ValueError("DIE_AREA and CORE_AREA need four numbers each")
    tolerance = 1.0 / dbu
    result.check(all(abs(a - b) <= tolerance for a, b in zip(die, fixed_die)),
                 f"die {format_box(die)} is the fixed outline {format_box(fixed_die)}")

    rows = design.get("rows")
    if not rows:
        raise ValueError("no ROW statements in the DEF")
    rows_box = [min(x for x, _, _, _ in rows) / dbu,
                min(y for _, y, _, _ in rows) / dbu,
                max(x + count * step for x, _, count, step in rows) / dbu,
                max(y for _, y, _, _ in rows) / dbu + ROW_HEIGHT]
    result.check(all(abs(a - b) <= tolerance for a, b in zip(rows_box, fixed_core)),
                 f"rows span {format_box(rows_box)}, the fixed core {format_box(fixed_core)}")
    core = fixed_core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    result.check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 f"core aspect {aspect:.2f}:1, long edge south (target about 2.7:1)")

    used = 0.0
    for component in design["components"].values():
        size = cells[component["master"]]["size"]
        if component["at"] is None:
            result.check(False, f"{component['master']} instance is not placed")
            return core
        used += size[0] * size[1]
    utilization = 100.0 * used / core_area
    result.check(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
                 f"placed utilization {utilization:.1f} % within {UTILIZATION_RANGE} "
                 f"(60 % at the freeze, plus taps and repair)")
    return core


def format_box(box):
    return "(" + " ".join(f"{value:.3f}" for value in box) + ")"


def check_macros(design, cells, settings, core, result):
    dbu = design["dbu"]
    halo = float(settings["MACRO_HALO"])
    channel = float(settings["CHANNEL_MIN"])
    macros = {name: c for name, c in design["components"].items()
              if cells[c["master"]]["class"].startswith("BLOCK")}
    result.check(len(macros) == 48, f"{len(macros)} macros (48 expected)")
    boxes = {name: box_of(c, cells, dbu) for name, c in macros.items()}
    nets_of = {}
    for net in design["nets"].values():
        if len(net) < 64:
            for inst, _pin in net:
                if inst in macros:
                    nets_of.setdefault(inst, []).append(net)

    for name, component in sorted(macros.items()):
        box = boxes[name]
        orient = ORIENT_NAMES.get(component["orient"], component["orient"])
        inside = core[0] - 1e-3 <= box[0] and box[2] <= core[2] + 1e-3 and \
            core[1] - 1e-3 <= box[1] and box[3] <= core[3] + 1e-3
        halo_ok = component["halo"] is not None and min(component["halo"]) / dbu >= halo - 1e-3
        clash = [other for other in boxes if other != name and overlaps(box, boxes[other])]

        # Pin edge from the LEF, mirrored by MY
        pins = cells[component["master"]]["pins"]
        signal_x = [x for pin in pins.values() if pin["use"] not in ("POWER", "GROUND") for x in pin["x"]]
        west_in_lef = sum(signal_x) / len(signal_x) < cells[component["master"]]["size"][0] / 2
        pins_west = west_in_lef if orient == "R0" else not west_in_lef
        if pins_west:
            mouth = [box[0] - channel, box[1], box[0], box[3]]
        else:
            mouth = [box[2], box[1], box[2] + channel, box[3]]
        mouth_free = core[0] - 1e-3 <= mouth[0] and mouth[2] <= core[2] + 1e-3 and \
            not any(overlaps(mouth, boxes[other]) for other in boxes if other != name)

        # Logic that the macro serves lies on its pin side
        served = []
        for net in nets_of.get(name, []):
            for inst, _pin in net:
                other = design["components"].get(inst)
                if inst != name and other and other["at"] and inst not in macros:
                    served.append(other["at"][0] / dbu)
        centre = sum(served) / len(served) if served else None
        facing = centre is not None and (centre <= box[2] if pins_west else centre >= box[0])

        result.check(orient in ("R0", "MY") and inside and halo_ok and not clash and mouth_free,
                     f"macro {name}: {orient}, pins {'west' if pins_west else 'east'}, inside core "
                     f"{inside}, halo {halo_ok}, overlap {clash or 'none'}, pin channel free "
                     f"{mouth_free}")
        result.check(facing, f"macro {name}: logic on the pin side, centre of served cells at "
                     f"{centre if centre is None else round(centre, 1)} um, macro from "
                     f"{box[0]:.1f} to {box[2]:.1f} um", key="floorplan_macro_facing")

    soft = [numbers for is_soft, numbers in design["blockages"] if is_soft]
    at_mouths = 0
    for numbers in soft:
        box = [value / dbu for value in numbers]
        touching = [name for name, other in boxes.items()
                    if overlaps([box[0] - 0.01, box[1] - 0.01, box[2] + 0.01, box[3] + 0.01], other)]
        at_mouths += 1 if touching and not any(overlaps(box, boxes[name]) for name in boxes) else 0
    result.check(soft and at_mouths == len(soft),
                 f"{len(soft)} soft blockages, {at_mouths} at macro channel mouths")

    # Keep-out: no standard cell inside a macro's halo
    intruders = 0
    for name, component in design["components"].items():
        if name in macros or component["at"] is None:
            continue
        x, y = component["at"][0] / dbu, component["at"][1] / dbu
        for box in boxes.values():
            if box[0] - halo + 1e-3 < x < box[2] + halo - 1e-3 and box[1] - halo + 1e-3 < y < box[3] + halo - 1e-3:
                intruders += 1
                break
    result.check(intruders == 0, f"{intruders} standard cells inside macro halos")


def check_pins(design, order_path, settings, result):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    listed = []
    with open(order_path) as handle:
        for line in handle:
            if not line.startswith("#"):
                listed.append(line.split()[-1])

    west, centre, east = pin_order.north_order()
    expected = pin_order.south_order() + west + centre + east
    result.check(listed == expected, "pin order file matches the order that flow/pin_order.py defines")

    missing = [name for name in expected if name not in signal_pins or signal_pins[name]["at"] is None]
    extra = sorted(set(signal_pins) - set(expected))
    result.check(not missing and not extra,
                 f"every port placed once ({len(missing)} unplaced, {len(extra)} unlisted)")
    if missing:
        return

    south = pin_order.south_order()
    for edge, names, edge_y in (("south", south, die[1]), ("north", west + centre + east, die[3])):
        wrong_side = [n for n in names if abs(signal_pins[n]["at"][1] / dbu - edge_y) > 1.0]
        xs = [signal_pins[n]["at"][0] for n in names]
        out_of_order = [names[i + 1] for i in range(len(xs) - 1) if xs[i + 1] <= xs[i]]
        result.check(not wrong_side, f"{edge} edge: {len(wrong_side)} pins off the edge {wrong_side[:4]}")
        result.check(not out_of_order,
                     f"{edge} edge: pin order west to east, {len(out_of_order)} out of order "
                     f"{out_of_order[:4]}")

    north_names = [n for n in expected if n.startswith(NORTH_PREFIXES)]
    result.check(all(n in west + centre + east for n in north_names),
                 "register, reset, test, scan ports and reg_clk, scan_clk on the north edge")
    middle = (die[0] + die[2]) / 2
    clocks_central = all(abs(signal_pins[n]["at"][0] / dbu - middle) < 0.05 * (die[2] - die[0])
                         for n in ("core_clk", "link_clk"))
    result.check(clocks_central, "core_clk and link_clk at the south centre")

    layers = {signal_pins[n]["layer"] for n in expected}
    result.check(layers <= SIGNAL_LAYERS, f"pin layers {sorted(layers)} within M1 to M7")


def check_layers(design, settings, result):
    low = int(settings["MIN_ROUTING_LAYER"].lstrip("M"))
    high = int(settings["MAX_ROUTING_LAYER"].lstrip("M"))
    result.check(1 <= low <= high <= 7, f"signal routing layers M{low} to M{high} within M1 to M7")
    wires = design["wire_layers"] - {f"V{index}" for index in range(10)}
    result.check(wires <= SIGNAL_LAYERS, f"signal wires on {sorted(wires) or 'no layer yet'}")


class Netlist:
    """Drivers and pin nets of the placed design."""

    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.net_of = {}
        self.driver = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("dir") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                component = design["components"].get(inst)
                if component and cells[component["master"]]["pins"].get(pin, {}).get("dir") == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def inputs(self, inst):
        for pin, info in self.cells[self.master(inst)]["pins"].items():
            if info["dir"] == "INPUT" and info["use"] not in ("POWER", "GROUND") and (inst, pin) in self.net_of:
                yield pin, self.net_of[(inst, pin)]

    def source(self, net):
        """Driver of a net, looking through buffers and inverters."""
        for _step in range(64):
            if net not in self.driver:
                return None
            inst, pin = self.driver[net]
            if inst == "PIN" or not re.match(r"(BUF|INV|CKINV|HB)", self.master(inst)):
                return inst, pin
            inputs = list(self.inputs(inst))
            if len(inputs) != 1:
                return inst, pin
            net = inputs[0][1]
        return None

    def clock_roots(self, clocks):
        """Clock ports behind each flop, traced through gates, buffers and muxes."""
        memo = {}

        def roots(net, depth=0):
            if net in memo:
                return memo[net]
            memo[net] = set()
            found = set()
            source = self.driver.get(net)
            if source and source[0] == "PIN":
                found = {source[1]} & clocks
            elif source and depth < 64 and not re.match(r"(DFF|SDF|DHL|DLL)", self.master(source[0])):
                for pin, input_net in self.inputs(source[0]):
                    if self.master(source[0]).startswith("ICG") and pin != "CLK":
                        continue
                    found |= roots(input_net, depth + 1)
            memo[net] = found
            return found

        return lambda inst: roots(self.net_of.get((inst, "CLK"), ""))


def check_chains(design, cells, settings, chains_path, result):
    limit = int(settings["SCAN_MAX_LENGTH"])
    total = int(settings["SCAN_CHAINS"])
    clocks = settings["SCAN_CLOCKS"].split()
    first_stage = settings["SCAN_FIRST_STAGE"].split()
    chains = []
    with open(chains_path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                chains.append((int(words[1]), words[2], []))
            elif words and not line.startswith("#"):
                chains[-1][2].append(unescape(words[0]))
    result.check(sorted(c[0] for c in chains) == list(range(total)), f"{len(chains)} chains ({total} expected)")
    netlist = Netlist(design, cells)
    domain_of = netlist.clock_roots(set(clocks))
    net_of = netlist.net_of

    bad = []
    for index, domain, flops in chains:
        if not flops or len(flops) > limit:
            bad.append(f"chain {index} holds {len(flops)} flops")
            continue
        domains = set()
        for flop in flops:
            domains |= domain_of(flop)
        if domains != {domain}:
            bad.append(f"chain {index} clocked from {sorted(domains)}")
        if any(fnmatch.fnmatch(flops[-1], pattern) for pattern in first_stage):
            bad.append(f"chain {index} ends on first stage {flops[-1]}")
        if netlist.source(net_of.get((flops[0], "SI"))) != ("PIN", f"scan_in[{index}]"):
            bad.append(f"chain {index} does not start at scan_in[{index}]")
        for before, after in zip(flops, flops[1:]):
            if netlist.source(net_of.get((after, "SI"))) != (before, "QN"):
                bad.append(f"chain {index} broken between {before} and {after}")
                break
        if netlist.source(net_of.get(("PIN", f"scan_out[{index}]"))) != (flops[-1], "QN"):
            bad.append(f"chain {index} does not reach scan_out[{index}]")
    result.check(not bad, f"chains within one clock domain, at most {limit} flops, stitched "
                          f"port to port: {len(bad)} faults {bad[:4]}")

    scan_flops = [name for name, c in design["components"].items() if c["master"].startswith("SDFH")]
    chained = {flop for _index, _domain, flops in chains for flop in flops}
    result.check(set(scan_flops) == chained,
                 f"{len(scan_flops)} scan flops, {len(chained)} in chains")
    loose = [name for name in scan_flops if (name, "SE") not in net_of]
    result.check(not loose, f"scan enable reaches every scan flop ({len(loose)} without)")


def main():
    parser = argparse.ArgumentParser(description="placed design against the floorplan and scan targets")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending", help="pending list; rows named floorplan_* hold open items")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        cells = read_lef(args.lef)
        design = read_def(args.def_path)
        if "die" not in design or not design["components"]:
            raise ValueError("no die or components in the DEF")
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL inputs can't be read: {error}")
        return 2

    try:
        pending = read_pending(args.pending)
    except OSError as error:
        print(f"FAIL pending list can't be read: {error}")
        return 2
    result = Failures(pending)
    try:
        core = check_outline(design, cells, settings, result)
        check_macros(design, cells, settings, core, result)
        check_pins(design, args.pins, settings, result)
        check_layers(design, settings, result)
        check_chains(design, cells, settings, args.chains, result)
    except (OSError, KeyError, ValueError, IndexError, ZeroDivisionError) as error:
        print(f"FAIL check could not finish: {type(error).__name__} {error}")
        return 2
    for key in sorted(set(pending) - result.used):
        print(f"note: pending row {key} matched no failed item and should be removed")
    verdict = "FAIL" if result.count else ("OPEN" if result.open else "PASS")
    print(f"{verdict} floorplan check, {result.count} failed, {result.open} open")
    return 0 if result.count == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
