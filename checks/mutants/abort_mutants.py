#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# abort_mutants.py: hand mutants of the abort logic against the abort runs
# -----------------------------------------------------------------------------
r"""Usage: abort_mutants.py [--work DIR] [NAME...]

Each mutant changes one line of the abort logic of release 1.1 in a copy of
the RTL. The abort runs (bench run hold_fabric seed 5 and the extra bench's
abort_cycle seeds 14 and 15) must all pass on the unchanged copy, M0, and at
least one of them must fail on every other mutant, except those listed as
equivalent below with the reason. The simulator command comes from SIM and
the kit's cell models from FLOW_HOME, as make sets them:

    make check-abort-mutants

Exits 0 when every mutant is caught, 1 when one survives or M0 fails, and 2
when a run can't be built or started. Seen to fail with M10's test removed
from the bench (the STATUS read before the abort in abort_held):
"M10 draining ignores busy: survived".
"""
import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PACKER = "rtl/egx_packer.sv"
CSR = "rtl/egx_csr.sv"
CUT = "assign desc_cut = abort_after ? owed_q[7:6] : 2'd0;"

# Name, file, old text, new text
MUTANTS = [
    ("M0 unchanged", PACKER, CUT, CUT),
    ("M1 no cut", PACKER, CUT, "assign desc_cut = 2'd0;"),
    ("M2 cut bit 0 stuck", PACKER, CUT, "assign desc_cut = abort_after ? {owed_q[7], 1'b0} : 2'd0;"),
    ("M3 ready ignores abort_next", PACKER, "ready_q <= ~abort_next & ~abort &", "ready_q <= ~abort &"),
    ("M4 ready ignores abort", PACKER, "ready_q <= ~abort_next & ~abort &", "ready_q <= ~abort_next &"),
    ("M5 ready ignores the cut", PACKER, "~(abort_after & (owed_q[5:0] == 6'd0)) &", ""),
    ("M6 header before its beat", PACKER, "& room & beat_avail;\n  assign write_beat", "& room;\n  assign write_beat"),
    ("M7 owed keeps unbegun", PACKER, "owed_q  <= {owed_next[7:6] & ~desc_cut, owed_next[5:0]};",
     "owed_q  <= owed_next;"),
    ("M8 write pointer not cut", PACKER, "desc_wr_q    <= desc_wr_q ^ desc_take ^ desc_cut[0];",
     "desc_wr_q    <= desc_wr_q ^ desc_take;"),
    ("M9 active misses owed", PACKER, "assign active = (desc_count_q != 2'd0) | (owed_q != 8'd0);",
     "assign active = (desc_count_q != 2'd0);"),
    ("M10 draining ignores busy", CSR, "packers_active & ~busy,", "packers_active,"),
    ("M11 no cycle after", CSR, "cmd_abort_after <= cmd_abort;", "cmd_abort_after <= 1'b0;"),
]

# A beat is owed only for a queued descriptor, so owed_q is 0 whenever the
# queue is empty and the owed term of active changes no output.
EQUIVALENT = {"M9": "owed_q is nonzero only while a descriptor is queued"}

RUNS = [("egx_tb", "+test=hold_fabric +seed=5", False),
        ("egx_abort_tb", "+test=abort_cycle +seed=14", True),
        ("egx_abort_tb", "+test=abort_cycle +seed=15", True)]

CELL_MODELS = ["SEQ_RVT_TT_220101", "AO_RVT_TT_201020", "INVBUF_RVT_TT_201020"]


def run_mutant(args, design, mutant):
    name, path, old, new = mutant
    work = os.path.join(args.work, name.split()[0])
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "rtl"))
    for source in design["files"]:
        shutil.copy(os.path.join(ROOT, source), os.path.join(work, source))
    with open(os.path.join(ROOT, path)) as handle:
        text = handle.read()
    if text.count(old) != 1:
        print(f"ERROR {name}: the line to change is not found once in {path}")
        sys.exit(2)
    with open(os.path.join(work, path), "w") as handle:
        handle.write(text.replace(old, new))

    cells = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    results = []
    for top, plusargs, extra in RUNS:
        files = [f"-v {cells}/asap7sc7p5t_{group}.v" for group in CELL_MODELS]
        files += [os.path.join(work, source) for source in design["files"]]
        files += [os.path.join(ROOT, source) for source in design["bench"]["files"]]
        if extra:
            files.append(os.path.join(ROOT, "tb", "egx_abort_tb.sv"))
        listing = os.path.join(work, "files.f")
        with open(listing, "w") as handle:
            handle.write("\n".join(files) + "\n")
        command = args.sim.split() + ["-f", listing, "--top", top, "--threads", "2"]
        command += plusargs.split() + ["+period_ns=0.677966"]
        try:
            done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
        except subprocess.TimeoutExpired:
            results.append((plusargs, "fail", "timed out"))
            continue
        output = done.stdout + done.stderr
        with open(os.path.join(work, top + plusargs.replace(" ", "_") + ".log"), "w") as handle:
            handle.write(output)
        if "BENCH" not in output:
            print(f"ERROR {name}: {top} {plusargs} did not start\n{output[-1500:]}")
            sys.exit(2)
        passed = done.returncode == 0 and "BENCH PASS" in output
        first = next((line.strip() for line in output.splitlines()
                      if "ERROR" in line or "Error" in line), "")
        results.append((plusargs, "pass" if passed else "fail", first[:150]))
    return results


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("names", nargs="*")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "abort_mutants"))
    args = parser.parse_args()
    args.sim = os.environ.get("SIM", "")
    if not args.sim or not os.environ.get("FLOW_HOME"):
        print("ERROR SIM and FLOW_HOME must be set")
        sys.exit(2)
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)

    missed = 0
    for mutant in MUTANTS:
        key = mutant[0].split()[0]
        if args.names and key not in args.names:
            continue
        results = run_mutant(args, design, mutant)
        failed = [result for result in results if result[1] == "fail"]
        if key == "M0":
            verdict = "all pass" if not failed else "FAILS UNCHANGED"
            missed += bool(failed)
        elif failed:
            verdict = "caught"
        elif key in EQUIVALENT:
            verdict = f"survived, equivalent: {EQUIVALENT[key]}"
        else:
            verdict = "survived"
            missed += 1
        print(f"{mutant[0]}: {verdict}")
        for plusargs, state, line in results:
            print(f"    {plusargs:28s} {state:4s} {line}")
        sys.stdout.flush()
    print("PASS abort mutants" if missed == 0 else f"FAIL abort mutants: {missed} missed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
