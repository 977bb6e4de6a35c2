#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_order.py: switch-side pin order and pin places
# -----------------------------------------------------------------------------
"""Usage: pin_order.py PORTS.tsv TRACKS.tsv DIE CORE ORDER.txt > pins.tcl

PORTS.tsv lists the netlist's ports (bit names), TRACKS.tsv holds one track
pattern a line (layer, x origin, count, step in um), DIE and CORE are boxes
"x0 y0 x1 y1" in um. ORDER.txt receives the pin order with places. The Tcl
output places the pins and ends with one port_group line for each group of
south pins, with the stretch of the edge that it holds, and a clock_entry
line with the stretch of the clock pins.

South edge, west to east, one plane column after the other. Plane column p
belongs to stream pair q = p / 2 and carries half h = p % 2 of its buses:

    fab_in{q}_data[256h .. 256h+255]
    lnk_tx{p}_data[0..255], lnk_tx{p}_valid, lnk_tx{p}_credit
    lnk_rx{p}_data[0..255], lnk_rx{p}_valid, lnk_rx{p}_credit
    fab_out{q}_data[256h .. 256h+255]

The sidebands of pair q sit between its two columns:

    fab_in{q}_valid, fab_in{q}_last, fab_in{q}_ready,
    fab_out{q}_valid, fab_out{q}_last, fab_out{q}_row[0..12],
    fab_out{q}_seg[0..2], fab_out{q}_beat[0..5], fab_out{q}_ready

core_clk and link_clk sit between columns 1 and 2. The north edge holds the
scan ports of chains 0 to 39 west of the centre group and 40 to 79 east of it
(scan_in[k] then scan_out[k]); the centre group is reg_clk, scan_clk, the
resets, test_mode, scan_en, occ_start and the register port.
"""
import math
import os
import sys

CLOCKS = ("core_clk", "link_clk")
STRAP_MARGIN = 0.1
CENTRE_PITCH = 1.0


def bus(name, low, high):
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def south_groups():
    """South pins west to east, in groups that share a stretch of the edge."""
    groups = []
    for plane in range(4):
        pair, half = divmod(plane, 2)
        low = 256 * half
        groups.append((f"fab_in{pair}_data_{half}", bus(f"fab_in{pair}_data", low, low + 255)))
        groups.append((f"lnk_tx{plane}", bus(f"lnk_tx{plane}_data", 0, 255)
                       + [f"lnk_tx{plane}_valid", f"lnk_tx{plane}_credit"]))
        groups.append((f"lnk_rx{plane}", bus(f"lnk_rx{plane}_data", 0, 255)
                       + [f"lnk_rx{plane}_valid", f"lnk_rx{plane}_credit"]))
        groups.append((f"fab_out{pair}_data_{half}", bus(f"fab_out{pair}_data", low, low + 255)))
        if half == 0:
            groups.append((f"fab{pair}_sideband",
                           [f"fab_in{pair}_valid", f"fab_in{pair}_last", f"fab_in{pair}_ready",
                            f"fab_out{pair}_valid", f"fab_out{pair}_last"]
                           + bus(f"fab_out{pair}_row", 0, 12) + bus(f"fab_out{pair}_seg", 0, 2)
                           + bus(f"fab_out{pair}_beat", 0, 5) + [f"fab_out{pair}_ready"]))
        if plane == 1:
            groups.append(("clocks", list(CLOCKS)))
    return groups


def south_order():
    return [name for _group, names in south_groups() for name in names]


def north_order():
    centre = ["reg_clk", "scan_clk", "rst_core_n", "rst_link_n", "rst_reg_n",
              "test_mode", "scan_en", "occ_start", "csr_req", "csr_write"]
    centre += bus("csr_addr", 0, 11) + bus("csr_wdata", 0, 31) + ["csr_ack"] + bus("csr_rdata", 0, 31)
    west = [name for chain in range(40) for name in (f"scan_in[{chain}]", f"scan_out[{chain}]")]
    east = [name for chain in range(40, 80) for name in (f"scan_in[{chain}]", f"scan_out[{chain}]")]
    return west, centre, east


class Tracks:
    def __init__(self, path):
        self.layers = {}
        with open(path) as handle:
            for line in handle:
                layer, origin, count, step = line.split()
                self.layers[layer] = (float(origin), int(count), float(step))

    def next(self, layer, x):
        origin, count, step = self.layers[layer]
        index = max(0, math.ceil((x - origin) / step - 1e-9))
        if index >= count:
            sys.exit(f"pin_order: no {layer} track at or after x = {x:.3f}")
        return origin + index * step


def strap_keepouts(core_x0):
    """Columns of the vertical supply straps, which pins must not share."""
    keepouts = {}
    for key in ("PDN_M5", "PDN_M7"):
        layer, width, spacing, pitch, offset = os.environ[key].split()
        width, spacing, pitch, offset = float(width), float(spacing), float(pitch), float(offset)
        keepouts[layer] = (core_x0 + offset, pitch, 2 * width + spacing)
    return keepouts


class Placer:
    def __init__(self, tracks, keepouts, same_gap):
        self.tracks = tracks
        self.keepouts = keepouts
        self.same_gap = same_gap
        self.last = {}
        self.last_any = -1.0

    def blocked(self, layer, x):
        if layer not in self.keepouts:
            return False
        start, pitch, width = self.keepouts[layer]
        offset = (x - start) % pitch
        return offset > pitch - STRAP_MARGIN or offset < width + STRAP_MARGIN

    def candidate(self, layer, ideal, gap_before):
        x = max(ideal, self.last.get(layer, -1e9) + self.same_gap, self.last_any + 0.001 + gap_before)
        x = self.tracks.next(layer, x)
        while self.blocked(layer, x):
            x = self.tracks.next(layer, x + 0.001)
        return x

    def place(self, layers, ideal, gap_before=0.0):
        """Takes the layer that gives the westmost legal place."""
        x, layer = min((self.candidate(layer, ideal, gap_before), layer) for layer in layers)
        self.last[layer] = x
        self.last_any = x
        return layer, x


def spread(names, x0, x1):
    if len(names) == 1:
        return [(x0 + x1) / 2]
    step = (x1 - x0) / (len(names) - 1)
    return [x0 + step * index for index in range(len(names))]


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    ports_path, tracks_path, die_text, core_text, order_path = sys.argv[1:]
    die = [float(value) for value in die_text.split()]
    core = [float(value) for value in core_text.split()]
    with open(ports_path) as handle:
        ports = {line.split()[0] for line in handle if line.strip()}
    tracks = Tracks(tracks_path)
    same_gap = float(os.environ["PIN_SAME_LAYER_GAP"])
    clock_gap = float(os.environ["PIN_CLOCK_GAP"])
    keepouts = strap_keepouts(core[0])

    south = south_order()
    west, centre, east = north_order()
    listed = south + west + centre + east
    missing = ports - set(listed)
    extra = set(listed) - ports
    if missing or extra:
        sys.exit(f"pin_order: ports not in the order: {sorted(missing)[:8]}; "
                 f"order names no port: {sorted(extra)[:8]}")

    rows = []

    # South, clocks alone on their layer with room either side
    layers = os.environ["PIN_LAYERS_SOUTH"].split()
    placer = Placer(tracks, keepouts, same_gap)
    ideals = spread(south, core[0] + 1.0, core[2] - 1.0)
    for name, ideal in zip(south, ideals):
        if name in CLOCKS:
            layer, x = placer.place([os.environ["PIN_LAYER_CLOCK"]], ideal, clock_gap)
            placer.last_any += clock_gap
        else:
            layer, x = placer.place(layers, ideal)
        rows.append((name, "south", layer, x, die[1]))
    if placer.last_any > core[2]:
        sys.exit(f"pin_order: south pins run to x = {placer.last_any:.3f}, past the core")

    # North, scan pairs spread over each half, centre group packed
    layers = os.environ["PIN_LAYERS_NORTH"].split()
    placer = Placer(tracks, keepouts, same_gap)
    middle = (core[0] + core[2]) / 2
    half_centre = len(centre) * CENTRE_PITCH / 2
    ideals = (spread(west, core[0] + 2.0, middle - half_centre - 4.0)
              + spread(centre, middle - half_centre, middle + half_centre)
              + spread(east, middle + half_centre + 4.0, core[2] - 2.0))
    for name, ideal in zip(west + centre + east, ideals):
        layer, x = placer.place(layers, ideal)
        rows.append((name, "north", layer, x, die[3]))
    if placer.last_any > core[2]:
        sys.exit(f"pin_order: north pins run to x = {placer.last_any:.3f}, past the core")

    with open(order_path, "w") as handle:
        handle.write("# Pin order of egx, written by flow/pin_order.py\n")
        handle.write("# South, west to east: plane columns 0 to 3, each with its half of the fabric\n")
        handle.write("# read stream, link transmit plane, link receive plane and its half of the\n")
        handle.write("# fabric write stream; stream sidebands between the columns of a pair, clocks\n")
        handle.write("# between columns 1 and 2. North: scan pairs 0 to 39, the register, reset and\n")
        handle.write("# test group, scan pairs 40 to 79.\n")
        handle.write("# index edge layer x_um name\n")
        for index, (name, edge, layer, x, _y) in enumerate(rows):
            handle.write(f"{index:5d} {edge:5s} {layer} {x:9.3f} {name}\n")
    for name, _edge, layer, x, y in rows:
        print(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
              f"-force_to_die_boundary")
    place = {row[0]: row[3] for row in rows}
    for group, names in south_groups():
        xs = [place[name] for name in names]
        if group == "clocks":
            print(f"clock_entry {min(xs):.3f} {max(xs):.3f}")
        else:
            print(f"port_group {group} {min(xs):.3f} {max(xs):.3f} {{{' '.join(names)}}}")


if __name__ == "__main__":
    main()
