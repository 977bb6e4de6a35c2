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

Without --spef the wires are estimated from the placement. The views and
corners come from the variables that flow/settings.mk exports, so the check
is run through make:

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


def measure(args):
    env = dict(os.environ)
    env["CHECK_DEF"] = args.def_file
    env["CHECK_SPEF"] = args.spef or ""
    env["CHECK_SDC"] = args.sdc
    env["CHECK_GROUPS"] = " ".join(f"{clock} {pattern}" for clock, pattern in GROUPS.items())
    command = [args.timer, "-no_init", "-no_splash", "-exit", os.path.join(HERE, "clock_latency.tcl")]
    run = subprocess.run(command, env=env, capture_output=True, text=True)
    if run.returncode != 0:
        sys.stderr.write(run.stdout[-3000:] + run.stderr[-3000:])
        sys.exit(f"check_clock: the timer stopped with exit code {run.returncode}")

    latencies = collections.defaultdict(dict)
    missing = []
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) != 5 or fields[0] != "latency":
            continue
        _, clock, corner, pin, value = fields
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

    latencies, missing = measure(args)
    corners = os.environ.get("CORNERS", "").split()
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
