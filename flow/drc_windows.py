#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_windows.py: windows and markers of sign-off DRC runs
# -----------------------------------------------------------------------------
"""Usage: drc_windows.py --die WIDTH HEIGHT --grid COLUMNS ROWS --csv OUT.csv RUN_DIR...

Each RUN_DIR is the --out folder of a sign-off run that held the drc check.
The window that each windowN.gds of its drc folder covers is found from the
median centre of its shapes, because the file also holds whole supply straps
that cross the window and the one tap cell nearest to it. That point gives the
column and row of the die's window grid, which splits the die evenly into
COLUMNS by ROWS. The CSV lists every window of every run, and the summary gives
each run's windows, those new to it, the judged and stock marker counts of
its report and the union over the runs. Exits 2 when a run has no report, no
window or an unreadable file. Seen to fail on a run folder without drc:

    drc_windows.py --die 507.384 190.35 --grid 51 20 --csv /tmp/w.csv build/so/a2
    # FAIL build/so/a2: no drc check in report.json
"""
import argparse
import csv
import glob
import json
import os
import re
import statistics
import sys

import klayout.db as kdb


def window_box(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        for polygon in kdb.Region(top.begin_shapes_rec(index)).each():
            box = polygon.bbox().to_dtype(layout.dbu)
            xs.append(box.center().x)
            ys.append(box.center().y)
    if not xs:
        raise ValueError(f"{path} holds no shape")
    return statistics.median(xs), statistics.median(ys), len(xs)


def read_run(run, die, grid):
    with open(os.path.join(run, "report.json")) as handle:
        report = json.load(handle)
    check = report["checks"].get("drc")
    if check is None:
        raise ValueError("no drc check in report.json")
    figures = {name: entry["value"] for name, entry in check["figures"].items()}
    paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)", path).group(1)))
    if not paths:
        raise ValueError("no window GDS in drc/")
    windows = {}
    for path in paths:
        x, y, shapes = window_box(path)
        column = int(x / (die[0] / grid[0]))
        row = int(y / (die[1] / grid[1]))
        if (column, row) in windows:
            raise ValueError(f"{path} lands on window {column},{row} a second time")
        windows[(column, row)] = (x, y, shapes)
    return check["status"], figures, windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--grid", nargs=2, type=int, required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    seen = set()
    rows = []
    print(f"{'run':28} {'status':6} {'windows':>7} {'new':>5} {'judged':>6} {'stock':>8}")
    for run in args.runs:
        try:
            status, figures, windows = read_run(run, args.die, args.grid)
        except (OSError, ValueError, KeyError, RuntimeError) as error:
            print(f"FAIL {run}: {error}")
            return 2
        new = set(windows) - seen
        seen |= set(windows)
        print(f"{os.path.basename(run.rstrip('/')):28} {status:6} {len(windows):7d} {len(new):5d} "
              f"{figures.get('drc_violations', 'n/a')!s:>6} {figures.get('drc_stock_markers', 'n/a')!s:>8}")
        for (column, row), box in sorted(windows.items()):
            rows.append([os.path.basename(run.rstrip('/')), column, row, f"{box[0]:.3f}", f"{box[1]:.3f}", box[2]])
    total = args.grid[0] * args.grid[1]
    print(f"union: {len(seen)} of {total} windows ({100.0 * len(seen) / total:.1f} %)")
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "column", "row", "median_x_um", "median_y_um", "shapes"])
        writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
