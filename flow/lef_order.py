#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lef_order.py: abstract LEF pins in the switch's pin order
# -----------------------------------------------------------------------------
"""Usage: lef_order.py ABSTRACT.lef PIN_ORDER.txt OUT.lef [CLOCK_PORT...]

Writes the abstract with its signal pins in the order of PIN_ORDER.txt (the
pin order script's list, west to east on the south edge, then the north
edge), the supply pins after them, and the clock ports marked USE CLOCK.
"""
import re
import sys


def pin_order(path):
    order = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not line.startswith("#"):
                order[fields[-1]] = int(fields[0])
    return order


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, order_file, target = sys.argv[1:4]
    clocks = set(sys.argv[4:])
    order = pin_order(order_file)

    with open(source) as handle:
        lines = handle.read().splitlines()

    head, pins, tail = [], [], []
    current = None
    for line in lines:
        start = re.match(r"^  PIN (\S+)$", line)
        if start:
            current = [start.group(1), [line]]
            pins.append(current)
        elif current is not None:
            current[1].append(line)
            if line == f"  END {current[0]}":
                current = None
        elif pins:
            tail.append(line)
        else:
            head.append(line)

    missing = sorted(set(order) - {name for name, _ in pins})
    if missing:
        sys.exit(f"lef_order: ports of the pin order missing from the abstract: {' '.join(missing[:10])}")

    # Supply pins keep their place after every signal pin
    pins.sort(key=lambda pin: order.get(pin[0], len(order)))
    body = []
    for name, block in pins:
        if name in clocks:
            block = [line.replace("USE SIGNAL ;", "USE CLOCK ;") for line in block]
        body.extend(block)

    with open(target, "w") as handle:
        handle.write("\n".join(head + body + tail) + "\n")
    print(f"lef_order: {len(pins)} pins written to {target}")


if __name__ == "__main__":
    main()
