#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# macro_place.py: macro places from the plane columns
# -----------------------------------------------------------------------------
"""Usage: macro_place.py MACROS.tsv X0 Y0 X1 Y1 > macros.tcl

MACROS.tsv holds one macro a line (instance, master, width, height in um);
X0 Y0 X1 Y1 is the core box in um. Writes place_macro, halo and soft
blockage commands for the floorplan stage.
"""
import math
import os
import re
import sys

import pin_order

SITE_X = 0.054
# Abutting macro obstructions break metal spacing, so neighbouring north-row
# groups are kept apart by a small gap (um). The two stacked credit macros get
# a row between them, because the upper one has an M4 pin 48 nm above its lower
# edge and the kit wants 72 nm from wide metal.
GROUP_GAP = 2 * SITE_X
STACK_GAP = 0.27

# Macro pins land on M4 tracks only when the macro's y is on the 48 nm track
# grid, so a 28 um register file is stacked on 28.08 um (585 tracks)
TRACK_M4 = 0.048
STACK_PITCH = 28.08

UNIT = re.compile(r"^\\?u_(reorder|tx_fifo|rx_fifo|split|credit|rowmap)(\d*)[./](.*)$")
EXPECTED = {"reorder": (4, 2), "tx_fifo": (4, 4), "rx_fifo": (4, 4),
            "split": (1, 2), "credit": (1, 2), "rowmap": (1, 4)}


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def snap(value, grid):
    return round(value / grid) * grid


def snap_down(value, grid):
    return int(value / grid + 1e-9) * grid


def span(macro):
    """Width rounded up to whole sites, so neighbours never overlap."""
    return math.ceil(macro[2] / SITE_X - 1e-9) * SITE_X


def read_macros(path):
    units = {}
    with open(path) as handle:
        for line in handle:
            name, master, width, height = line.split()
            match = UNIT.match(name)
            if not match:
                sys.exit(f"macro_place: {name} belongs to no known unit")
            unit, index, rest = match.groups()
            key = (unit, int(index) if index else 0)
            units.setdefault(key, []).append((rest, name, master, float(width), float(height)))
    for unit, (copies, count) in EXPECTED.items():
        for index in range(copies):
            found = units.get((unit, index), [])
            if len(found) != count:
                sys.exit(f"macro_place: u_{unit}{index if copies > 1 else ''} has "
                         f"{len(found)} macros, expected {count}")
    for key in units:
        units[key] = [entry[1:] for entry in sorted(units[key], key=lambda e: natural(e[0]))]
    return units


def macro_box(corner, macro):
    return (corner[0], corner[1], corner[0] + macro[2], corner[1] + macro[3])


class Floorplan:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1
        self.halo = float(os.environ["MACRO_HALO"])
        self.mouth = float(os.environ["CHANNEL_MOUTH"])
        self.lines = []

    def place(self, macro, x, y, orient):
        name, _master, _width, _height = macro
        x = self.x0 + snap(x, SITE_X)
        y = snap_down(self.y0 + y, TRACK_M4)
        self.lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                          f"-orientation {orient} -exact")
        self.lines.append(f"set_macro_halo {{{name}}} {self.halo}")
        return x - self.x0, y - self.y0

    def blockage(self, x0, y0, x1, y1):
        self.lines.append(f"soft_blockage {self.x0 + x0:.3f} {self.y0 + y0:.3f} "
                          f"{self.x0 + x1:.3f} {self.y0 + y1:.3f}")


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    units = read_macros(sys.argv[1])
    x0, y0, x1, y1 = (float(value) for value in sys.argv[2:6])
    plan = Floorplan(x0, y0, x1, y1)
    width = x1 - x0
    height = y1 - y0

    # North row: reorder banks mirrored about a channel in each column,
    # tables between the columns (row map even half west, odd half east)
    reorder = [("pair", units[("reorder", plane)][0:1], units[("reorder", plane)][1:2])
               for plane in range(4)]
    rowmap = units[("rowmap", 0)]
    groups = [reorder[0],
              ("pair", rowmap[0:1], rowmap[1:2]),
              reorder[1],
              ("pair", units[("split", 0)][0:1], units[("split", 0)][1:2]),
              ("stack", units[("credit", 0)], []),
              reorder[2],
              ("pair", rowmap[2:3], rowmap[3:4]),
              reorder[3]]
    row_height = max(macro[3] for group in groups for side in group[1:] for macro in side)
    macro_width = 0.0
    for kind, west, east in groups:
        macro_width += (span(west[0]) if kind == "stack" else sum(span(m) for m in west + east))
    macro_width += GROUP_GAP * (len(groups) - 1)
    channel = snap_down((width - macro_width) / len(groups), SITE_X)
    channel_min = float(os.environ["CHANNEL_MIN"])
    if channel < channel_min:
        sys.exit(f"macro_place: north channels of {channel:.2f} um, below {channel_min} um")

    north = height - row_height
    cursor = 0.0
    reorder_channel = {}
    for kind, west, east in groups:
        if kind == "stack":
            plan.place(west[0], cursor, north + row_height - west[0][3], "MY")
            west_x, _ = plan.place(west[1], cursor, north - STACK_GAP, "MY")
        else:
            west_x, _ = plan.place(west[0], cursor, north, "MY")
        cursor += span(west[0])

        # Mouth blockage from the macro's own edge, not the site-rounded span
        plan.blockage(west_x + west[0][2], north, cursor + channel, north + plan.mouth)
        if (kind, west, east) in reorder:
            reorder_channel[reorder.index((kind, west, east))] = cursor + channel / 2
        cursor += channel
        if east:
            plan.place(east[0], cursor, north, "R0")
            cursor += span(east[0])
        cursor += GROUP_GAP

    # South: register files in stacks of two, two stacks to a FIFO, mirrored
    # about the channel that holds the FIFO's pointers, synchronizers and read
    # register, so that both stacks' pins face it. A column's transmit and
    # receive FIFOs stand back to back under its link pins. The receive
    # channel lies under the reorder channel, which draws the read register,
    # as far as the transmit channel stays over the link transmit pins.
    port_band = float(os.environ["PORT_BAND"])
    fifo_channel = float(os.environ["FIFO_CHANNEL"])
    base = port_band
    stack_top = base
    stack = span(units[("tx_fifo", 0)][0])
    reach = stack + fifo_channel / 2 + plan.halo
    south = pin_order.south_order()
    seams = []
    # Pin places before pin_order.py snaps them to tracks, within a track or two
    pin_x = dict(zip(south, pin_order.spread(south, 1.0, width - 1.0)))
    for plane in range(4):
        seam = min(max(reorder_channel[plane] - reach, pin_x[f"lnk_tx{plane}_data[0]"] + reach),
                   pin_x[f"lnk_rx{plane}_credit"] - reach)
        for unit, side in (("tx_fifo", -1), ("rx_fifo", 1)):
            macros = units[(unit, plane)]
            if side > 0:
                west_x = math.ceil((seam + plan.halo) / SITE_X - 1e-9) * SITE_X
            else:
                west_x = math.floor((seam - plan.halo) / SITE_X + 1e-9) * SITE_X - 2 * stack - fifo_channel
            east_x = west_x + stack + fifo_channel
            west, east = [], []
            for level in range(2):
                y = base + level * STACK_PITCH
                west.append(macro_box(plan.place(macros[level], west_x, y, "MY"), macros[level]))
                east.append(macro_box(plan.place(macros[2 + level], east_x, y, "R0"), macros[2 + level]))
            left = max(box[2] for box in west)
            right = min(box[0] for box in east)
            bottom = min(box[1] for box in west + east)
            top = max(box[3] for box in west + east)
            plan.blockage(left, bottom - plan.mouth, right, bottom)
            plan.blockage(left, top, right, top + plan.mouth)
            stack_top = max(stack_top, top)
        seams.append(seam)

    logic_band = north - stack_top
    logic_min = float(os.environ["LOGIC_BAND_MIN"])
    if logic_band < logic_min:
        sys.exit(f"macro_place: logic band of {logic_band:.2f} um, below {logic_min} um")

    print(f"# north channels {channel:.2f} um, logic band {logic_band:.2f} um, "
          f"FIFO seams at {' '.join(f'{seam:.2f}' for seam in seams)} um")
    print("\n".join(plan.lines))


if __name__ == "__main__":
    main()
