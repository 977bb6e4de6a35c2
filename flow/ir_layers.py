#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_layers.py: supply current by layer around the worst drop
# -----------------------------------------------------------------------------
"""Usage: ir_layers.py IR_DIR NET SUPPLY_V [--box UM]

Reads NET.voltage.csv and NET.current.csv that the sign-off IR analysis
writes, finds the pin with the largest drop, and sums the current of every
wire and via segment within UM (default 12) of it by layer or layer pair.
Exits 2 when a file is missing, a line can't be parsed or no segment lies in
the box. Seen to fail on a current file cut after its header:

    head -1 ir/VDD.current.csv > /tmp/ir/VDD.current.csv
    ir_layers.py /tmp/ir VDD 0.63     # FAIL no current segment within 12 um
"""
import argparse
import csv
import os
import sys
from collections import defaultdict


def worst_pin(path, supply):
    worst = None
    with open(path) as handle:
        for row in csv.DictReader(handle):
            drop = abs(supply - float(row["Voltage"]))
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    if worst is None:
        raise ValueError(f"no pin voltage in {path}")
    return worst


def layer_currents(path, x, y, box):
    sums = defaultdict(lambda: [0, 0.0, 0.0])
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            if len(row) != 7:
                raise ValueError(f"unparsed line in {path}: {row}")
            x0, y0, x1, y1 = (float(row[index]) for index in (1, 2, 4, 5))
            if max(abs(x0 - x), abs(x1 - x)) > box or max(abs(y0 - y), abs(y1 - y)) > box:
                continue
            key = row[0] if row[0] == row[3] else f"{row[0]}-{row[3]}"
            current = abs(float(row[6]))
            entry = sums[key]
            entry[0] += 1
            entry[1] += current
            entry[2] = max(entry[2], current)
    if not sums:
        raise ValueError(f"no current segment within {box} um")
    return sums


def layer_order(key):
    parts = key.split("-")
    return (int(parts[0][1:]), len(parts))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir")
    parser.add_argument("net")
    parser.add_argument("supply", type=float)
    parser.add_argument("--box", type=float, default=12.0)
    args = parser.parse_args()
    supply = args.supply if args.net != "VSS" else 0.0
    try:
        drop, inst, x, y = worst_pin(os.path.join(args.ir_dir, f"{args.net}.voltage.csv"), supply)
        sums = layer_currents(os.path.join(args.ir_dir, f"{args.net}.current.csv"), x, y, args.box)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"FAIL {error}")
        return 2
    print(f"{args.net}: worst drop {1000 * drop:.1f} mV at {inst} ({x:.3f}, {y:.3f})")
    print(f"segments within {args.box:g} um")
    print(f"{'layer':8} {'segments':>8} {'sum mA':>9} {'max mA':>8}")
    for key in sorted(sums, key=layer_order):
        count, total, peak = sums[key]
        print(f"{key:8} {count:8d} {1000 * total:9.2f} {1000 * peak:8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
