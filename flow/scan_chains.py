#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py: chains by location and the scan enable tree
# -----------------------------------------------------------------------------
"""Usage: scan_chains.py FLOPS.tsv PORTS.tsv CHAINS.txt > stitch.tcl

FLOPS.tsv: instance, x, y (um), clock domain, 1 for a synchronizer's first
stage. PORTS.tsv: scan_in[k] and scan_out[k] with their x, y. Writes the
chains (scan_in[k] first) to CHAINS.txt and the stitch commands to stdout.
"""
import math
import os
import sys


def read_flops(path):
    flops = []
    with open(path) as handle:
        for line in handle:
            name, x, y, domain, first = line.split()
            flops.append((name, float(x), float(y), domain, first == "1"))
    return flops


def chain_counts(sizes, total, limit):
    """Chains per domain: at least enough for the limit, the rest by share."""
    counts = {domain: math.ceil(size / limit) for domain, size in sizes.items()}
    if sum(counts.values()) > total:
        sys.exit(f"scan_chains: {sum(counts.values())} chains needed, {total} available")
    while sum(counts.values()) < total:
        domain = max(sizes, key=lambda d: sizes[d] / counts[d])
        counts[domain] += 1
    return counts


def strips(flops, count):
    """Equal shares by x, each a U from the north edge down and back."""
    ordered = sorted(flops, key=lambda f: (f[1], f[2]))
    chains = []
    for index in range(count):
        part = ordered[len(ordered) * index // count:len(ordered) * (index + 1) // count]
        middle = len(part) // 2
        down = sorted(part[:middle], key=lambda f: -f[2])
        up = sorted(part[middle:], key=lambda f: f[2])
        chains.append(down + up)
    return chains


def end_off_first_stage(chain):
    """A chain must never end on a synchronizer's first stage."""
    if not chain[-1][4]:
        return chain
    for index in range(len(chain) - 1, -1, -1):
        if not chain[index][4]:
            return chain[:index] + chain[index + 1:] + [chain[index]]
    sys.exit(f"scan_chains: chain of {len(chain)} holds only first stages")


def split_groups(points, size):
    """Recursive halving by the longer side until groups hold at most size."""
    if len(points) <= size:
        return [points]
    xs = [p[1] for p in points]
    ys = [p[2] for p in points]
    axis = 1 if max(xs) - min(xs) >= max(ys) - min(ys) else 2
    ordered = sorted(points, key=lambda p: p[axis])
    middle = len(ordered) // 2
    return split_groups(ordered[:middle], size) + split_groups(ordered[middle:], size)


def enable_tree(flops, fanout):
    """Buffer levels from the leaves up; the root buffer takes scan_en."""
    sink_lines = []
    buffers = []
    feeds = {}
    sinks = [(flop[0], flop[1], flop[2]) for flop in flops]
    level = 0
    while True:
        parents = []
        for index, group in enumerate(split_groups(sinks, fanout)):
            name = f"scan_enable_buffer_{level}_{index}"
            net = f"scan_enable_{level}_{index}"
            for sink in group:
                if level == 0:
                    sink_lines.append(f"enable_sink {{{sink[0]}}} {net}")
                else:
                    feeds[sink[0]] = net
            x = sum(sink[1] for sink in group) / len(group)
            y = sum(sink[2] for sink in group) / len(group)
            parents.append((name, x, y, net))
        buffers.extend(parents)
        if len(parents) == 1:
            break
        sinks = [(name, x, y) for name, x, y, _net in parents]
        level += 1
    buffer_lines = [f"enable_buffer {name} {x:.3f} {y:.3f} {feeds.get(name, 'scan_en')} {net}"
                    for name, x, y, net in buffers]
    return buffer_lines + sink_lines


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    flops = read_flops(sys.argv[1])
    ports = {}
    with open(sys.argv[2]) as handle:
        for line in handle:
            name, x, y = line.split()
            ports[name] = (float(x), float(y))
    total = int(os.environ["SCAN_CHAINS"])
    limit = int(os.environ["SCAN_MAX_LENGTH"])
    fanout = int(os.environ["SCAN_ENABLE_FANOUT"])
    for index in range(total):
        for kind in ("in", "out"):
            if f"scan_{kind}[{index}]" not in ports:
                sys.exit(f"scan_chains: port scan_{kind}[{index}] is missing")

    domains = {}
    for flop in flops:
        domains.setdefault(flop[3], []).append(flop)
    counts = chain_counts({d: len(f) for d, f in domains.items()}, total, limit)

    chains = []
    for domain in sorted(domains):
        for chain in strips(domains[domain], counts[domain]):
            chains.append((domain, end_off_first_stage(chain)))

    # Chains take the scan ports in order of their centre, west to east
    chains.sort(key=lambda c: sum(f[1] for f in c[1]) / len(c[1]))
    port_order = sorted(range(total), key=lambda k: ports[f"scan_in[{k}]"][0])

    lines = []
    with open(sys.argv[3], "w") as handle:
        handle.write("# Scan chains of egx, written by flow/scan_chains.py\n")
        handle.write("# chain INDEX DOMAIN LENGTH, then the flops from scan_in to scan_out\n")
        handle.write("# Each flop's QN feeds the next SI, so the data inverts at every flop\n")
        for (domain, chain), index in zip(chains, port_order):
            if len(chain) > limit:
                sys.exit(f"scan_chains: chain {index} holds {len(chain)} flops")
            handle.write(f"chain {index} {domain} {len(chain)}\n")
            for flop in chain:
                handle.write(f"  {flop[0]}\n")
            lines.append(f"scan_head scan_in[{index}] {{{chain[0][0]}}}")
            for before, after in zip(chain, chain[1:]):
                lines.append(f"scan_link {{{before[0]}}} {{{after[0]}}}")
            x, y = ports[f"scan_out[{index}]"]
            tail_x, tail_y = chain[-1][1], chain[-1][2]
            lines.append(f"scan_tail {{{chain[-1][0]}}} scan_out[{index}] {index} "
                         f"{(tail_x + x) / 2:.3f} {(tail_y + y) / 2:.3f}")

    print("\n".join(lines + enable_tree(flops, fanout)))


if __name__ == "__main__":
    main()
