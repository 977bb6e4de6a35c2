#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_handoff_sdc.py: hand-off SDC of each mode in plain sta
# -----------------------------------------------------------------------------
r"""Usage: check_handoff_sdc.py --handoff HANDOFF_DIR [--sdc-dir DIR] [--work DIR]
          [--modes func shift capture] [--corners slow fast]
          [--signoff REPORT.json] [--jobs 4] [--timeout 1200]

Times the SDC of each mode at each corner in a fresh session of OpenSTA's sta,
which reads only the kit's Liberty of that corner (SLOW_LIB_FILES or
FAST_LIB_FILES, which flow/settings.mk exports), the hand-off netlist egx.v,
the SPEF egx.spef, which serves every corner, and the SDC. It is run through make, after
make handoff:

    make check-handoff-sdc

A session fails on any warning or error of the timer (an object not found, an
unknown command, a unit other than ps and fF), on an SDC line that is not a
plain SDC command, on a reference pin without a rising edge of its clock, on
an unconstrained port or endpoint outside the list below, on negative slack,
and when sta crashes, times out or stops before its last line. With --signoff
the worst slacks are set beside sign-off's. Exits 0 when every session
passes, 1 when one fails and 2 when the inputs can't be read.

Seen to fail on a func SDC with its first reference pin renamed:

    mkdir -p /tmp/bad && sed '0,/-reference_pin \[get_pins {/s//&missing_/' \
      build/handoff/sdc/egx_func.sdc > /tmp/bad/egx_func.sdc
    make check-handoff-sdc HANDOFF_SDC_ARGS="--sdc-dir /tmp/bad --modes func --corners slow"
    # FAIL func slow: Warning 363: egx_func.sdc line 19, pin
    #   'missing_u_csr.csr_rdata[13]$_SDFF_PP0_/CLK' not found.

and on the func SDC as the writer gives it, with test_mode still strapped at
the port (flow/handoff_sdc.tcl):

    # FAIL func slow: reference pin u_link_rx2.flit_data_q[93]$_DFF_P_/CLK of
    #   link_clk: no rising edge
    # FAIL func slow: unconstrained endpoints: 34818, expected 2 (...)
"""
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
CORNER_NAMES = {"slow": "SS", "fast": "FF"}

# -----------------------------------------------------------------------------
# Ports and endpoints left without a budget
# -----------------------------------------------------------------------------
# Asynchronous inputs and the scan outputs outside shift are bounded by
# set_max_delay alone, a port of a clock that the mode does not define has no
# budget, and test_mode in func is a static strap that the generator moves to
# the pins after the port. The capture trigger's first synchronizer stage is
# reached from occ_start alone, whose bound check_setup does not count.
SCAN_OUTPUTS = {f"scan_out[{index}]" for index in range(80)}
START_SYNC = {"u_occ_core.u_start_sync.stage1_q$_DFF_P_/D", "u_occ_link.u_start_sync.stage1_q$_DFF_P_/D"}
EXPECTED = {
    "func": {
        "input ports missing set_input_delay": {"occ_start", "rst_core_n", "rst_link_n", "rst_reg_n",
                                                "scan_clk", "test_mode"},
        "output ports missing set_output_delay": SCAN_OUTPUTS,
        "unconstrained endpoints": START_SYNC,
    },
    "shift": {
        "input ports missing set_input_delay": {"occ_start", "reg_clk"},
        "unconstrained endpoints": START_SYNC,
    },
    "capture": {
        "input ports missing set_input_delay": {"occ_start", "scan_clk"},
        "output ports missing set_output_delay": SCAN_OUTPUTS,
        "unconstrained endpoints": START_SYNC,
    },
}
MULTIPLE_CLOCKS = "register/latch pins with multiple clocks"

# -----------------------------------------------------------------------------
# Plain SDC
# -----------------------------------------------------------------------------
COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_groups",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_propagated_clock",
    "set_input_delay", "set_output_delay", "set_driving_cell", "set_input_transition", "set_load",
    "set_case_analysis", "set_timing_derate", "set_false_path", "set_max_delay", "set_min_delay",
    "set_multicycle_path", "set_disable_timing", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_clock_sense", "set_sense", "set_ideal_network",
}
OBJECT_COMMANDS = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
                   "get_lib_pins", "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}


def lint(path):
    """Lines of the SDC that a plain timer may not take."""
    problems = []
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        command = bare.split()[0]
        if command not in COMMANDS:
            problems.append(f"line {number}: {command} is not a plain SDC command")
        for inner in re.findall(r"\[\s*(\S+)", bare):
            if inner not in OBJECT_COMMANDS:
                problems.append(f"line {number}: [{inner} ...] is not an object query")
        if "$" in bare or ";" in bare:
            problems.append(f"line {number}: Tcl substitution or a second command")
    return problems


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
def run_session(args, mode, corner):
    libs = os.environ.get(f"{corner.upper()}_LIB_FILES", "").split()
    log = os.path.join(args.work, f"{mode}.{corner}.log")
    env = dict(os.environ)
    env.update(CHECK_LIBS=" ".join(libs), CHECK_NETLIST=os.path.join(args.handoff, "egx.v"),
               CHECK_SPEF=os.path.join(args.handoff, "egx.spef"),
               CHECK_SDC=os.path.join(args.sdc_dir, f"egx_{mode}.sdc"), CHECK_LOG=log)
    command = [args.timer, "-threads", "1", "-no_init", "-no_splash", "-exit",
               os.path.join(HERE, "check_handoff_sdc.tcl")]
    start = time.time()
    try:
        with open(log, "w") as output:
            code = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    return mode, corner, code, time.time() - start, log


def judge(mode, corner, code, log):
    """Failures of one session, and its slack by group and side."""
    failures = []
    slacks = {}
    tns = {}
    counts = {}
    items = {}
    timed_multiple = None
    done = False
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(("Warning", "Error")):
            failures.append(line)
        elif line == "check: done":
            done = True
        elif match := re.match(r"reference (\S+) (.+) (\S+)$", line):
            clock, pin, late = match.groups()
            if late in ("missing", "no_rising_edge"):
                failures.append(f"reference pin {pin} of {clock}: {late.replace('_', ' ')}")
        elif match := re.match(r"slack (max|min) \{([^}]*)\} (\S+) (.*)$", line):
            side, group, value, endpoint = match.groups()
            slacks[(side, group)] = (float(value), endpoint)
        elif match := re.match(r"tns (max|min) (\S+)$", line):
            tns[match.group(1)] = float(match.group(2))
        elif match := re.match(r"setup \{([^}]*)\} (\d+)$", line):
            counts[match.group(1)] = int(match.group(2))
        elif match := re.match(r"setup_item \{([^}]*)\} (.*)$", line):
            items.setdefault(match.group(1), set()).add(match.group(2))
        elif match := re.match(r"setup_line (.*)$", line):
            failures.append(f"check_setup: {match.group(1)}")
        elif match := re.match(r"multiple_clocks_timed (\d+)$", line):
            timed_multiple = int(match.group(1))
    if code != 0:
        failures.append(f"sta ended with {code}" if code == "timeout" else f"sta exited with code {code}")
    if not done:
        failures.append("the session stopped before its last line")
        return failures, slacks, tns

    for kind, count in counts.items():
        found = items.get(kind, set())
        if len(found) != count:
            failures.append(f"check_setup listed {len(found)} of {count} {kind}")
        if kind == MULTIPLE_CLOCKS:
            if timed_multiple != 0:
                failures.append(f"{timed_multiple} register clock pins timed by several clocks")
            continue
        expected = EXPECTED[mode].get(kind)
        if expected is None:
            failures.append(f"{count} {kind}, none expected")
        elif found != expected:
            extra = sorted(found - expected)
            lost = sorted(expected - found)
            failures.append(f"{kind}: {len(found)}, expected {len(expected)}"
                            f" (extra {' '.join(extra[:5]) or 'none'}; missing {' '.join(lost[:5]) or 'none'})")
    for kind, expected in EXPECTED[mode].items():
        if kind not in counts:
            failures.append(f"no {kind}, expected {len(expected)}")

    if not any(side == "max" for side, _ in slacks) or not any(side == "min" for side, _ in slacks):
        failures.append("no setup or no hold path found")
    for (side, group), (value, endpoint) in slacks.items():
        if value < 0:
            failures.append(f"{'setup' if side == 'max' else 'hold'} slack {value:.3f} ps in {group} at {endpoint}")
    for side, value in tns.items():
        if value < 0:
            failures.append(f"total negative slack {value:.3f} ps ({side})")
    if set(tns) != {"max", "min"}:
        failures.append("no total negative slack reported")
    return failures, slacks, tns


# -----------------------------------------------------------------------------
# Sign-off figures
# -----------------------------------------------------------------------------
def signoff_slacks(path):
    """Worst setup-side and hold-side slack of sign-off by mode and corner, in ps."""
    with open(path) as handle:
        report = json.load(handle)
    sides = {"setup": "max", "output_setup": "max", "recovery": "max",
             "hold": "min", "output_hold": "min", "removal": "min"}
    worst = {}
    for item in report["checks"]["slack"]["items"]:
        check, mode, corner = item["name"].split("/")
        if check not in sides:
            continue
        value = float(item["text"].split()[0]) * 1000.0
        key = (mode, corner, sides[check])
        worst[key] = min(worst.get(key, value), value)
    return worst


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--sdc-dir")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--signoff")
    parser.add_argument("--work")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1200.0)
    parser.add_argument("--timer", default="sta")
    args = parser.parse_args()
    args.sdc_dir = args.sdc_dir or os.path.join(args.handoff, "sdc")
    args.work = args.work or os.path.join("build", "checks", "handoff", "sdc")

    # Inputs
    missing = [os.path.join(args.handoff, "egx.v")]
    missing += [os.path.join(args.handoff, "egx.spef")]
    missing += [os.path.join(args.sdc_dir, f"egx_{mode}.sdc") for mode in args.modes]
    missing = [path for path in missing if not os.path.isfile(path)]
    for corner in args.corners:
        if corner not in CORNER_NAMES or not os.environ.get(f"{corner.upper()}_LIB_FILES"):
            missing.append(f"{corner.upper()}_LIB_FILES")
    for mode in args.modes:
        if mode not in EXPECTED:
            missing.append(f"the expectations of mode {mode}")
    if missing:
        print(f"check_handoff_sdc: can't read {' '.join(missing)}")
        sys.exit(2)
    os.makedirs(args.work, exist_ok=True)

    failed = []
    for mode in args.modes:
        for problem in lint(os.path.join(args.sdc_dir, f"egx_{mode}.sdc")):
            failed.append(f"{mode}: {problem}")

    # Timing
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(run_session, args, mode, corner) for mode in args.modes for corner in args.corners]
        for run in concurrent.futures.as_completed(runs):
            mode, corner, code, seconds, log = run.result()
            failures, slacks, tns = judge(mode, corner, code, log)
            results[(mode, corner)] = (slacks, tns, seconds)
            failed += [f"{mode} {corner}: {failure}" for failure in failures]

    print(f"{'mode':<9}{'corner':<8}{'group':<14}{'setup ps':>10}{'hold ps':>10}")
    for mode in args.modes:
        for corner in args.corners:
            slacks, tns, seconds = results[(mode, corner)]
            groups = sorted({group for _, group in slacks})
            for group in groups:
                setup = slacks.get(("max", group), (None,))[0]
                hold = slacks.get(("min", group), (None,))[0]
                print(f"{mode:<9}{CORNER_NAMES[corner]:<8}{group:<14}"
                      f"{'-' if setup is None else f'{setup:.2f}':>10}{'-' if hold is None else f'{hold:.2f}':>10}")
            print(f"{mode:<9}{CORNER_NAMES[corner]:<8}{'TNS':<14}{tns.get('max', float('nan')):>10.2f}"
                  f"{tns.get('min', float('nan')):>10.2f}   {seconds:.0f} s")

    # Against sign-off
    if args.signoff:
        signoff = signoff_slacks(args.signoff)
        print(f"\n{'mode':<9}{'corner':<8}{'setup ps':>10}{'sign-off':>10}{'hold ps':>10}{'sign-off':>10}")
        for mode in args.modes:
            for corner in args.corners:
                slacks = results[(mode, corner)][0]
                row = f"{mode:<9}{CORNER_NAMES[corner]:<8}"
                for side in ("max", "min"):
                    values = [value for (which, _), (value, _) in slacks.items() if which == side]
                    ours = f"{min(values):.2f}" if values else "-"
                    theirs = signoff.get((mode, CORNER_NAMES[corner], side))
                    row += f"{ours:>10}{'-' if theirs is None else f'{theirs:.2f}':>10}"
                print(row)

    for entry in failed:
        print(f"FAIL {entry}")
    if failed:
        sys.exit(1)
    print("check_handoff_sdc: PASS")


if __name__ == "__main__":
    main()
