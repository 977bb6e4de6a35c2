#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_cells.py: threshold voltage mix and cell counts of a netlist
# -----------------------------------------------------------------------------
"""Usage: check_cells.py --netlist FILE.v --lef FILE.lef... [--limit PERCENT]

Counts the cells of a flat netlist by threshold voltage flavour, with their
flops, buffers and area, and fails when SLVT cells exceed the limit (35 % of
the logic cells unless given). Taps, end caps, fillers and decaps are counted
apart and left out of the share, as are the SRAM macros.

To see the check fail, give a limit below the measured share:

    make check-cells SLVT_LIMIT=10
"""
import argparse
import re
import sys

FLAVOURS = (("LVT", "L"), ("RVT", "R"), ("SLVT", "SL"))
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP", "PRE", "POST", "TOPLEFT", "TOPRIGHT",
                    "BOTTOMLEFT", "BOTTOMRIGHT", "ANTENNACELL"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\S+)")
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"FAIL cells: {message}")
    sys.exit(1)


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path} ({error.strerror})")
        name = None
        with handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"class": [], "area": 0.0}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = words[1:]
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_netlist(path):
    counts = {}
    modules = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    with handle:
        for line in handle:
            module = MODULE.match(line)
            if module:
                modules.append(module.group(1))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, a flat netlist holds one")
    return counts


def kind(master):
    base = SUFFIX.sub("", master)
    if re.match(r"(DFF|SDF|ASYNC_DFF)", base):
        return "flops"
    if re.match(r"(DHL|DLL)", base):
        return "latches"
    if base.startswith("ICG"):
        return "gates"
    if re.match(r"(BUF|HB)", base):
        return "buffers"
    if base.startswith("INV"):
        return "inverters"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=35.0, help="SLVT share limit in percent")
    parser.error = fail
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    counts = read_netlist(arguments.netlist)
    if not counts:
        fail(f"no cells in {arguments.netlist}")

    rows = {label: {"cells": 0, "area": 0.0, "flops": 0, "latches": 0, "gates": 0, "buffers": 0,
                    "inverters": 0, "other": 0} for label, _ in FLAVOURS}
    physical = {"cells": 0, "area": 0.0}
    macros = {"cells": 0, "area": 0.0}
    for master, count in counts.items():
        if master not in masters:
            fail(f"{master} ({count} cells) is in no LEF given")
        view = masters[master]
        area = view["area"] * count
        if view["class"][:1] == ["BLOCK"]:
            macros["cells"] += count
            macros["area"] += area
            continue
        if set(view["class"][1:]) & PHYSICAL_CLASSES:
            physical["cells"] += count
            physical["area"] += area
            continue
        suffix = SUFFIX.search(master)
        if not suffix:
            fail(f"{master} ({count} cells) has no threshold voltage flavour")
        label = next(label for label, code in FLAVOURS if code == suffix.group(1))
        rows[label]["cells"] += count
        rows[label]["area"] += area
        rows[label][kind(master)] += count

    total = sum(row["cells"] for row in rows.values())
    total_area = sum(row["area"] for row in rows.values())
    if total == 0:
        fail(f"no logic cells in {arguments.netlist}")

    # Table
    columns = ("cells", "flops", "latches", "gates", "buffers", "inverters")
    print(f"cells of {arguments.netlist}")
    print(f"{'flavour':<8} {'cells':>8} {'share':>7} {'area um2':>10} {'flops':>7} {'latches':>7} "
          f"{'gates':>6} {'buffers':>8} {'inverters':>9}")
    for label, _ in FLAVOURS:
        row = rows[label]
        print(f"{label:<8} {row['cells']:>8} {100 * row['cells'] / total:>6.1f}% {row['area']:>10.1f} "
              f"{row['flops']:>7} {row['latches']:>7} {row['gates']:>6} {row['buffers']:>8} {row['inverters']:>9}")
    sums = {column: sum(row[column] for row in rows.values()) for column in columns}
    print(f"{'total':<8} {total:>8} {100.0:>6.1f}% {total_area:>10.1f} {sums['flops']:>7} {sums['latches']:>7} "
          f"{sums['gates']:>6} {sums['buffers']:>8} {sums['inverters']:>9}")
    print(f"physical-only cells {physical['cells']} ({physical['area']:.1f} um2) and macros {macros['cells']} "
          f"({macros['area']:.1f} um2) are not counted")

    share = 100 * rows["SLVT"]["cells"] / total
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict} cells: SLVT {share:.1f} % of {total} cells, limit {arguments.limit:g} %")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
