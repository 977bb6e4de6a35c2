#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_clock.py: insertion delay and skew at the port registers
# -----------------------------------------------------------------------------
"""check_clock.py --def DEF [--spef SPEF] [--sdc SDC]
                      [--max-insertion PS] [--max-skew PS]

Measures the latency of core_clk and link_clk from their ports to the clock
pins of the registers that the fab_* and lnk_* ports connect to, at each
corner, with the test mux and branch gate included. The late arrival of the
rising edge is taken. Insertion is the largest latency and skew the spread
over the registers of one clock. The check fails over 380 ps of insertion or
60 ps of skew, and on a register without a latency.

Without --spef the wires are estimated from the placement. Each corner of
CLOCK_CORNERS is timed in a session of its own, side by side. The views and corners come
from the variables that flow/settings.mk exports, so the check is run
through make:

    make check-clock                         final layout, extracted
    make check-clock CLOCK_STAGE=6_cts       tree stage, estimated wires

A lower limit shows it failing, for example:

    make check-clock CLOCK_LIMITS="--max-insertion 300 --max-skew 20"
"""
import argparse
import collections
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
GROUPS = {"core_clk": "fab_*", "link_clk": "lnk_*"}


def start(args, corner):
    env = dict(os.environ)
    env["CHECK_CORNER"] = corner
    env["CHECK_DEF"] = args.def_file
    env["CHECK_SPEF"] = args.spef or ""
    env["CHECK_SDC"] = args.sdc
    env["CHECK_GROUPS"] = " ".join(f"{clock} {pattern}" for clock, pattern in GROUPS.items())
    command = [args.timer, "-no_init", "-no_splash", "-exit", os.path.join(HERE, "clock_latency.tcl")]
    return subprocess.Popen(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)


def collect(run, corner):
    stdout, stderr = run.communicate()
    if run.returncode != 0:
        sys.stderr.write(stdout[-3000:] + stderr[-3000:])
        sys.exit(f"check_clock: the timer stopped with exit code {run.returncode} at {corner}")

    latencies = collections.defaultdict(dict)
    missing = []
    for line in stdout.splitlines():
        fields = line.split()
        if len(fields) != 5 or fields[0] != "latency":
            continue
        _, clock, seen, pin, value = fields
        if seen != corner:
            sys.exit(f"check_clock: a line of corner {seen} in the session of {corner}")
        if value == "none":
            missing.append(f"{clock} {corner} {pin}")
        else:
            latencies[(clock, corner)][pin] = float(value)
    return latencies, missing


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--sdc", default="constraints/egx_func.sdc")
    parser.add_argument("--max-insertion", type=float, default=380.0)
    parser.add_argument("--max-skew", type=float, default=60.0)
    parser.add_argument("--timer", default="openroad")
    args = parser.parse_args()

    corners = os.environ.get("CLOCK_CORNERS", "").split()
    if not corners:
        sys.exit("check_clock: CLOCK_CORNERS names no corner")
    latencies = collections.defaultdict(dict)
    missing = []
    runs = {corner: start(args, corner) for corner in corners}
    for corner in corners:
        found, lost = collect(runs[corner], corner)
        latencies.update(found)
        missing += lost
    failed = []

    print(f"{'clock':<10}{'corner':<8}{'registers':>10}{'min ps':>10}{'insertion ps':>14}{'skew ps':>10}")
    for clock in GROUPS:
        for corner in corners:
            pins = latencies.get((clock, corner), {})
            if not pins:
                failed.append(f"{clock} at {corner}: no port register found")
                continue
            low, high = min(pins.values()), max(pins.values())
            skew = high - low
            print(f"{clock:<10}{corner:<8}{len(pins):>10}{low:>10.1f}{high:>14.1f}{skew:>10.1f}")
            if high > args.max_insertion:
                late = max(pins, key=pins.get)
                failed.append(f"{clock} at {corner}: insertion {high:.1f} ps over {args.max_insertion:.0f} ps ({late})")
            if skew > args.max_skew:
                failed.append(f"{clock} at {corner}: skew {skew:.1f} ps over {args.max_skew:.0f} ps")

    for entry in missing:
        failed.append(f"no latency at {entry}")
    for entry in failed:
        print(f"FAIL {entry}")
    if failed:
        sys.exit(1)
    print("check_clock: PASS")


if __name__ == "__main__":
    main()
