#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_routed.py: gate of the routed flow
# -----------------------------------------------------------------------------
"""check_routed.py --flow-build DIR --drc REPORT... [--pending FILE] [--clocks CLOCK...]

Judges the routed flow in DIR (final.def, the router's report of each
routing stage that leads to it, given with --drc, and the endpoint reports
reports/final.CLOCK.CORNER.{setup,hold}.rpt) and fails on any of the keys
below, unless the pending file lists the key.

    flow_unrouted         a signal net with two pins or more and no wire
    flow_router_drc       a violation left by the router in any of the reports
    flow_macros           a macro not fixed, outside the core, off the grid,
                          in an orientation other than R0 or MY, or overlapping
    flow_supply           a supply pin not on a net of its kind
    flow_setup_CLOCK      negative setup slack of CLOCK at any corner (func)
    flow_hold_CLOCK       negative hold slack of CLOCK at any corner (func)
    flow_setup_MODE_CLOCK negative setup slack of CLOCK in a test mode
    flow_hold_MODE_CLOCK  negative hold slack of CLOCK in a test mode

The test modes come from TEST_MODES, and their reports are
reports/final.MODE.CLOCK.CORNER.{setup,hold}.rpt; a mode without reports
fails.

A missing file, a report without endpoints or a line that is not understood
fails. A pending row under which nothing fails fails too, so that it is
removed. The views and corners come from the variables that
flow/settings.mk exports, so the gate is run through make:

    make check-routed

It fails on a router report that holds one violation, with a pending file
PENDING that lists every other key that fails on the layout:

    make check-routed ROUTER_REPORTS=checks/routed/one_violation.rpt ROUTED_ARGS="--pending PENDING"
"""
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ENDPOINT = re.compile(r"^\S+ \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$")
HEADER = re.compile(r"^((max|min)_delay/(setup|hold) group \S+|Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split()[0])
    return keys


def router_violations(path):
    count = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("violation type:"):
                count += 1
            elif text and not re.match(r"^(srcs:|bbox = )", text):
                raise ValueError(f"{path}: line not understood: {text}")
    return count


def endpoint_slacks(path):
    slacks = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = ENDPOINT.match(text)
            if match:
                slacks.append(float(match.group(3)))
            elif text and not HEADER.match(text):
                raise ValueError(f"{path}: line not understood: {text}")
    if not slacks:
        raise ValueError(f"{path}: no endpoints")
    return slacks


def layout_facts(def_file, timer):
    env = dict(os.environ, CHECK_DEF=def_file)
    command = [timer, "-no_init", "-no_splash", "-exit", os.path.join(HERE, "routed_facts.tcl")]
    run = subprocess.run(command, env=env, capture_output=True, text=True)
    if run.returncode != 0 or not re.search(r"^facts: ", run.stdout, re.M):
        sys.stderr.write(run.stdout[-3000:] + run.stderr[-3000:])
        raise ValueError(f"the layout reader stopped with exit code {run.returncode}")
    facts = {"unrouted": [], "supply": [], "macro": []}
    for line in run.stdout.splitlines():
        fields = line.split(maxsplit=2)
        if len(fields) == 3 and fields[0] == "fact":
            facts[fields[1]].append(fields[2])
    return facts


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--flow-build", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "link_clk", "reg_clk"])
    parser.add_argument("--drc", nargs="+", required=True, help="router report of each routing stage")
    parser.add_argument("--timer", default="openroad")
    args = parser.parse_args()

    build = args.flow_build
    corners = os.environ.get("CORNERS", "").split()
    failing = {}
    try:
        pending = read_pending(args.pending)
        if not corners:
            raise ValueError("CORNERS is not set")

        facts = layout_facts(os.path.join(build, "final.def"), args.timer)
        failing["flow_unrouted"] = facts["unrouted"]
        failing["flow_supply"] = facts["supply"]
        failing["flow_macros"] = facts["macro"]

        failing["flow_router_drc"] = []
        for drc in args.drc:
            violations = router_violations(drc)
            if violations:
                failing["flow_router_drc"].append(f"{violations} violations in {drc}")

        for clock in args.clocks:
            for check in ("setup", "hold"):
                misses = []
                for corner in corners:
                    slacks = endpoint_slacks(os.path.join(build, "reports", f"final.{clock}.{corner}.{check}.rpt"))
                    negative = [slack for slack in slacks if slack < 0]
                    if negative:
                        misses.append(f"{corner}: worst {min(negative):.1f} ps, total {sum(negative):.1f} ps, "
                                      f"{len(negative)} endpoints")
                failing[f"flow_{check}_{clock}"] = misses

        for mode in os.environ.get("TEST_MODES", "").split():
            suffix = f".{corners[0]}.setup.rpt"
            clocks = sorted(name[len(f"final.{mode}."):-len(suffix)]
                            for name in os.listdir(os.path.join(build, "reports"))
                            if name.startswith(f"final.{mode}.") and name.endswith(suffix))
            if not clocks:
                raise ValueError(f"no reports of mode {mode}")
            for clock in clocks:
                for check in ("setup", "hold"):
                    misses = []
                    for corner in corners:
                        report = os.path.join(build, "reports", f"final.{mode}.{clock}.{corner}.{check}.rpt")
                        negative = [slack for slack in endpoint_slacks(report) if slack < 0]
                        if negative:
                            misses.append(f"{corner}: worst {min(negative):.1f} ps, total {sum(negative):.1f} ps, "
                                          f"{len(negative)} endpoints")
                    failing[f"flow_{check}_{mode}_{clock}"] = misses
    except (OSError, ValueError) as error:
        print(f"FAIL check_routed could not run: {error}")
        sys.exit(1)

    failed = False
    for key, items in failing.items():
        if not items:
            print(f"PASS {key}")
            if key in pending:
                print(f"FAIL {key} is pending, but nothing fails under it")
                failed = True
            continue
        state = "OPEN" if key in pending else "FAIL"
        failed |= state == "FAIL"
        print(f"{state} {key}: {len(items)} item(s)")
        for item in items[:10]:
            print(f"     {item}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
