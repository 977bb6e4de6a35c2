#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# equiv_job.py: eqcheck job for the synthesized netlist
# -----------------------------------------------------------------------------
import os
import sys

CLOCKS = ["core_clk", "link_clk", "reg_clk", "scan_clk"]

# Findings of the reference under which an x of the RTL may take any value
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: equiv_job.py JOB LIBERTY...")
    job, libraries = sys.argv[1], sys.argv[2:]
    folder = os.path.dirname(job)

    with open(os.path.join(folder, "in", "ref.findings")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    golden_x = "dont_care" if kinds & LOOSE_FINDINGS else "free"

    # Several clocks, so the pulse guard is off: crossings are signed off apart
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/egx.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'egx'",
        "verilog_design2_top: 'egx'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
        "hints: ['in/stages']",
        "threads: 4",
        "budget_wall_s: 3600",
        "report_json: equiv.json",
    ]
    with open(job, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
