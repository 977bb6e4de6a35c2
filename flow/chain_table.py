#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# chain_table.py: scan chain table traced in the final netlist
# -----------------------------------------------------------------------------
r"""Usage: chain_table.py --netlist FINAL.v --lef LEF... --chains CHAINS.txt
          --csv OUT.csv --txt OUT.txt

Follows every chain of the netlist from scan_in[k] to its scan_out port and
writes the chain table of the hand-off, as CSV and as a text table. The
domain of a chain is found by tracing each flop's clock pin back through the
clock tree, branch gates and test mux to core_clk, link_clk or reg_clk, so
flop names play no part. The lengths, domains and flop order must agree with
the stitcher's chain file (CHAINS.txt). The LEFs give the pin directions.

Exits 0 with both files written, 1 when a chain fails a check, 2 when an
input can't be read or parsed. On a failure the two outputs are removed.
Seen to fail on a netlist with the SI pin of one flop moved to the QN net of
another flop of the same chain:

    sed 's/\.SI(_005156_));/.SI(_005157_));/' build/flow/final.v > /tmp/moved_si.v
    chain_table.py --netlist /tmp/moved_si.v ...
    # FAIL chain_table: chain 64 after u_writeback1.xfer_q[4]$_DFFE_PP_ forks to
    #   u_writeback1.xfer_q[2]$_DFFE_PP_.SI, u_writeback1.xfer_q[5]$_DFFE_PP_.SI

on the same netlist with that SI pin moved to a functional net instead
(_084854_ in place of _005157_):

    # FAIL chain_table: chain 64 after u_writeback1.xfer_q[3]$_DFFE_PP_ reaches
    #   no SI pin and no scan_out port

and on a chain file whose length for chain 5 is one short of the netlist:

    sed 's/^chain 5 core_clk 357$/chain 5 core_clk 356/' build/flow/scan_chains.txt \
      > /tmp/short.txt
    chain_table.py --chains /tmp/short.txt ...
    # FAIL chain_table: chain 5 holds 357 flops in the netlist, 356 in /tmp/short.txt
"""
import argparse
import csv
import os
import re
import sys
import time

FUNCTIONAL_CLOCKS = ("core_clk", "link_clk", "reg_clk")
TEST_CLOCK = "scan_clk"
SHIFT_PROTOCOL = ("test_mode = 1 and scan_en = 1, scan_clk at 100 MHz, one bit per rising edge.",
                  "core_clk and link_clk keep running for the clock controllers.")
SCAN_FLOP = re.compile(r"SDF\w*_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"(DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
GATE = re.compile(r"ICG\w*_ASAP7_75t_(R|L|SL)$")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")
TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)"
                   r"|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S))", re.S)


class ChainError(Exception):
    pass


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# Pin directions
# -----------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"cannot read {path} ({error.strerror})")
        macro = pin = None
        with handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    masters[macro] = {"pins": {}, "block": False}
                elif macro and words[0] == "CLASS" and pin is None:
                    masters[macro]["block"] = words[1:2] == ["BLOCK"]
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and len(words) > 1:
                    masters[macro]["pins"][pin] = words[1]
                    # Bus pins of the macros are listed bit by bit
                    masters[macro]["pins"][re.sub(r"\[\d+\]$", "", pin)] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif macro and words[1] == macro:
                        macro = None
    if not masters:
        raise InputError("the LEFs hold no macros")
    return masters


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.buses = {}
        self.cells = {}
        self.aliases = {}
        self.drivers = {}
        self.loads = {}
        self.assigns = []
        self.modules = 0
        self.ended = False

    def find(self, net):
        root = net
        while self.aliases.get(root, root) != root:
            root = self.aliases[root]
        while net != root:
            self.aliases[net], net = root, self.aliases[net]
        return root


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise InputError(f"unreadable text at offset {position}")
        position = match.end()
        if match.group(1):
            continue
        if match.group(2):
            body = match.group(2)[1:]
            yield body if SIMPLE_NAME.match(body) else "\\" + body
        else:
            yield match.group(match.lastindex)
    if text[position:].strip():
        raise InputError(f"unreadable text at offset {position}")


def statements(text):
    words = []
    for token in tokens(text):
        if token == ";":
            yield words
            words = []
        elif token == "endmodule" and not words:
            yield [token]
        else:
            words.append(token)
    if words:
        raise InputError(f"statement without ';' at the end: {' '.join(words[:8])}")


def bus_range(words, at):
    """Reads [msb:lsb] at words[at], returns (bits or None, next index)."""
    if at < len(words) and words[at] == "[":
        if words[at + 2] != ":" or words[at + 4] != "]":
            raise ValueError
        msb, lsb = int(words[at + 1]), int(words[at + 3])
        step = 1 if lsb >= msb else -1
        return list(range(msb, lsb + step, step)), at + 5
    return None, at


def expression(words, at, netlist):
    """Net bits of one connection expression, and the index after it."""
    word = words[at]
    if word == "{":
        bits = []
        at += 1
        while True:
            part, at = expression(words, at, netlist)
            bits.extend(part)
            if words[at] == "}":
                return bits, at + 1
            if words[at] != ",":
                raise ValueError
            at += 1
    if re.match(r"\d", word):
        return [f"'{word}"], at + 1
    if at + 1 < len(words) and words[at + 1] == "[":
        if words[at + 3] != "]":
            raise ValueError
        return [f"{word}[{int(words[at + 2])}]"], at + 4
    if word in netlist.buses:
        return [f"{word}[{bit}]" for bit in netlist.buses[word]], at + 1
    if not (SIMPLE_NAME.match(word) or word.startswith("\\")):
        raise ValueError
    return [word], at + 1


def read_statement(netlist, words):
    head = words[0]
    if netlist.ended:
        raise InputError(f"text after endmodule: '{' '.join(words[:8])}'")
    if head == "module":
        netlist.modules += 1
        netlist.name = words[1]
    elif head == "endmodule":
        netlist.ended = True
    elif head in ("input", "output", "inout", "wire"):
        bits, at = bus_range(words, 1)
        for name in words[at:]:
            if name == ",":
                continue
            if bits is not None:
                netlist.buses[name] = bits
            if head != "wire":
                for net in ([f"{name}[{bit}]" for bit in bits] if bits is not None else [name]):
                    netlist.ports[net] = head
    elif head == "assign":
        split = words.index("=")
        left, end_left = expression(words, 1, netlist)
        right, end_right = expression(words, split + 1, netlist)
        if end_left != split or end_right != len(words) or len(left) != len(right):
            raise ValueError
        netlist.assigns.extend(zip(left, right))
    elif len(words) >= 4 and words[2] == "(" and words[-1] == ")":
        master, name = head, words[1].lstrip("\\")
        if name in netlist.cells:
            raise InputError(f"instance {name} is given twice")
        pins = {}
        at = 3
        while words[at] != ")":
            if words[at] != "." or words[at + 2] != "(":
                raise ValueError
            pin = words[at + 1]
            at += 3
            bits = []
            if words[at] != ")":
                bits, at = expression(words, at, netlist)
            if words[at] != ")":
                raise ValueError
            at += 1
            if words[at] == ",":
                at += 1
            pins[pin] = bits
        if at != len(words) - 1:
            raise ValueError
        netlist.cells[name] = (master, pins)
    else:
        raise ValueError


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")

    netlist = Netlist()
    for words in statements(text):
        try:
            read_statement(netlist, words)
        except (IndexError, ValueError):
            raise InputError(f"cannot read '{' '.join(words[:10])}'")
    if netlist.modules != 1:
        raise InputError(f"{path} holds {netlist.modules} modules, a flat netlist holds one")
    if not netlist.ended:
        raise InputError(f"{path} ends before endmodule")

    # An assign joins two names into one net
    for left, right in netlist.assigns:
        if left.startswith("'") or right.startswith("'"):
            if right.startswith("'") and not left.startswith("'"):
                netlist.drivers.setdefault(netlist.find(left), []).append(("constant", right))
                continue
            raise InputError(f"cannot read the assign of {left}")
        first, second = netlist.find(left), netlist.find(right)
        if first != second:
            netlist.aliases[first] = second
    return netlist


def connect(netlist, masters):
    for port, direction in netlist.ports.items():
        net = netlist.find(port)
        if direction == "input":
            netlist.drivers.setdefault(net, []).append(("port", port))
        elif direction == "output":
            netlist.loads.setdefault(net, []).append(("port", port))
        else:
            raise InputError(f"port {port} is {direction}")
    for name, (master, pins) in netlist.cells.items():
        if master not in masters:
            raise InputError(f"{master} of {name} is in no LEF given")
        directions = masters[master]["pins"]
        for pin, bits in pins.items():
            if pin not in directions:
                raise InputError(f"{master} has no pin {pin} ({name})")
            for bit in bits:
                if bit.startswith("'"):
                    continue
                net = netlist.find(bit)
                side = netlist.drivers if directions[pin] == "OUTPUT" else netlist.loads
                side.setdefault(net, []).append((name, pin))


# -----------------------------------------------------------------------------
# Clock domain of a flop
# -----------------------------------------------------------------------------
def clock_roots(netlist, masters, start, memo):
    """Ports in the fan-in cone of a net, which ends at sequential cells and
    macros. A clock gate passes its CLK pin only, and the test mux passes
    every input, so scan_clk and the select ports are found beside the
    functional clock.
    """
    stack = [(start, False)]
    while stack:
        net, expanded = stack.pop()
        if net in memo and not expanded:
            continue
        inputs = []
        ports = set()
        for driver, pin in netlist.drivers.get(net, []):
            if driver == "port":
                ports.add(pin)
                continue
            if driver == "constant":
                continue
            master, pins = netlist.cells[driver]
            if SEQUENTIAL.match(master) or masters[master]["block"]:
                continue
            directions = masters[master]["pins"]
            for name, bits in pins.items():
                if directions[name] == "OUTPUT" or (GATE.match(master) and name != "CLK"):
                    continue
                inputs.extend(netlist.find(bit) for bit in bits if not bit.startswith("'"))
        if not expanded:
            memo[net] = None
            stack.append((net, True))
            stack.extend((other, False) for other in inputs if other not in memo)
            continue
        for other in inputs:
            # A cone that loops back into itself adds nothing new
            if memo.get(other):
                ports |= memo[other]
        memo[net] = frozenset(ports)
    return memo[start]


def flop_domain(netlist, masters, name, memo):
    clock = netlist.cells[name][1].get("CLK", [])
    if len(clock) != 1 or clock[0].startswith("'"):
        raise ChainError(f"scan flop {name} has no clock net")
    roots = clock_roots(netlist, masters, netlist.find(clock[0]), memo)
    functional = sorted(roots & set(FUNCTIONAL_CLOCKS))
    if len(functional) != 1:
        raise ChainError(f"scan flop {name} is clocked from {functional or 'no functional clock'}")
    if TEST_CLOCK not in roots:
        raise ChainError(f"scan flop {name} gets no {TEST_CLOCK} in shift")
    return functional[0]


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------
def scan_ends(netlist, start, label):
    """Follows a scan net through buffers, inverters and lockup latches.

    Returns the one SI pin or scan_out port reached, with the cells passed.
    Functional loads are left behind.
    """
    ends = []
    seen = set()
    stack = [(start, 0, 0, 0)]
    while stack:
        net, buffers, inverters, latches = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(netlist.drivers.get(net, [])) > 1:
            raise ChainError(f"{label} passes net {net}, which has {len(netlist.drivers[net])} drivers")
        for load, pin in netlist.loads.get(net, []):
            if load == "port":
                if pin.startswith("scan_out["):
                    ends.append(("port", pin, buffers, inverters, latches))
                continue
            master, pins = netlist.cells[load]
            if SCAN_FLOP.match(master):
                if pin == "SI":
                    ends.append((load, pin, buffers, inverters, latches))
                continue
            step = None
            if BUFFER.match(master) and pin == "A":
                step, output = (1, 0, 0), "Y"
            elif INVERTER.match(master) and pin == "A":
                step, output = (0, 1, 0), "Y"
            elif LATCH.match(master) and pin == "D":
                step, output = (0, 0, 1), "Q"
            if step is None:
                continue
            for bit in pins.get(output, []):
                stack.append((netlist.find(bit), buffers + step[0], inverters + step[1], latches + step[2]))
    if not ends:
        raise ChainError(f"{label} reaches no SI pin and no scan_out port")
    if len(ends) > 1:
        names = ", ".join(f"{end[0]}.{end[1]}" if end[0] != "port" else end[1] for end in ends[:4])
        raise ChainError(f"{label} forks to {names}")
    return ends[0]


def trace(netlist, masters, index, owner, memo):
    port = f"scan_in[{index}]"
    label = f"chain {index}: {port}"
    net = netlist.find(port)
    chain = {"index": index, "scan_in": port, "flops": [], "buffers": 0, "inverters": 0,
             "latches": 0, "domains": set()}
    while True:
        load, pin, buffers, inverters, latches = scan_ends(netlist, net, label)
        chain["buffers"] += buffers
        chain["inverters"] += inverters
        chain["latches"] += latches
        if load == "port":
            chain["scan_out"] = pin
            break
        if load in owner:
            raise ChainError(f"chain {index} reaches {load}, already on chain {owner[load]}")
        owner[load] = index
        chain["flops"].append(load)
        domain = flop_domain(netlist, masters, load, memo)
        chain["domains"].add(domain)
        if len(chain["domains"]) > 1:
            raise ChainError(f"chain {index} mixes {' and '.join(sorted(chain['domains']))} at {load}")
        output = netlist.cells[load][1].get("QN", [])
        if len(output) != 1:
            raise ChainError(f"chain {index}: {load} has no QN net")
        net = netlist.find(output[0])
        label = f"chain {index} after {load}"
    if not chain["flops"]:
        raise ChainError(f"chain {index} runs from {port} to {chain['scan_out']} through no flop")
    if chain["scan_out"] != f"scan_out[{index}]":
        raise ChainError(f"chain {index} enters at {port} and leaves at {chain['scan_out']}")
    chain["domain"] = chain["domains"].pop()
    chain["length"] = len(chain["flops"])
    chain["inversions"] = chain["length"] + chain["inverters"]
    chain["polarity"] = "complement" if chain["inversions"] % 2 else "same"
    return chain


# -----------------------------------------------------------------------------
# Stitcher's chain file
# -----------------------------------------------------------------------------
def read_stitched(path):
    chains = {}
    current = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain" and len(words) == 4 and words[1].isdigit() and words[3].isdigit():
                index = int(words[1])
                if index in chains:
                    raise InputError(f"{path}:{number}: chain {index} is listed twice")
                current = {"domain": words[2], "length": int(words[3]), "flops": []}
                chains[index] = current
            elif current is not None and len(words) == 1:
                # The chain file keeps the layout's escapes of brackets
                current["flops"].append(words[0].replace("\\", ""))
            else:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not chains:
        raise InputError(f"{path} lists no chains")
    return chains


def compare(chains, stitched, path):
    traced = {chain["index"] for chain in chains}
    if set(stitched) != traced:
        raise ChainError(f"chains {sorted(traced - set(stitched))} are missing from {path}, "
                         f"chains {sorted(set(stitched) - traced)} have no scan port")
    for chain in chains:
        listed = stitched[chain["index"]]
        if listed["length"] != chain["length"] or len(listed["flops"]) != chain["length"]:
            raise ChainError(f"chain {chain['index']} holds {chain['length']} flops in the netlist, "
                             f"{listed['length']} in {path}")
        if listed["domain"] != chain["domain"]:
            raise ChainError(f"chain {chain['index']} is {chain['domain']} in the netlist, "
                             f"{listed['domain']} in {path}")
        for position, (found, named) in enumerate(zip(chain["flops"], listed["flops"]), 1):
            if found != named:
                raise ChainError(f"chain {chain['index']} position {position} is {found} in the netlist, "
                                 f"{named} in {path}")


# -----------------------------------------------------------------------------
# Hand-off files
# -----------------------------------------------------------------------------
COLUMNS = ("chain", "scan_in", "scan_out", "domain", "length", "path_buffers", "path_inverters",
           "lockup_latches", "inversions", "polarity", "first_flop", "last_flop")


def write_csv(path, chains):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        for chain in chains:
            writer.writerow((chain["index"], chain["scan_in"], chain["scan_out"], chain["domain"],
                             chain["length"], chain["buffers"], chain["inverters"], chain["latches"],
                             chain["inversions"], chain["polarity"], chain["flops"][0], chain["flops"][-1]))


def write_text(path, chains, netlist_path, unscanned):
    lengths = [chain["length"] for chain in chains]
    domains = sorted({chain["domain"] for chain in chains})
    complement = sum(chain["polarity"] == "complement" for chain in chains)
    width = max(len(chain["flops"][0]) for chain in chains)
    lines = [
        "egx scan chains",
        "===============",
        "",
        f"Generated by flow/chain_table.py from the final netlist {netlist_path}.",
        "",
        "1. Shift",
        "",
        *(f"   {line}" for line in SHIFT_PROTOCOL),
        "",
        "2. Chains",
        "",
        "   Each chain runs from scan_in[k] to scan_out[k] within one clock domain, which",
        "   is found by tracing the clock pin of every flop to its port. A scan flop drives",
        "   the next SI from its inverted output (QN). Inversions counts the flops and the",
        "   inverters on the scan path, and polarity gives the bit at scan_out after",
        "   LENGTH shifts against the bit shifted in. Flop names are the netlist's",
        "   instance names without the Verilog escape. The table below lists the chains.",
        "",
        f"   {'chain':>5}  {'scan_in':<12} {'scan_out':<13} {'domain':<9} {'length':>6} {'inversions':>10}  "
        f"{'polarity':<10} {'first flop':<{width}} last flop",
    ]
    for chain in chains:
        lines.append(f"   {chain['index']:>5}  {chain['scan_in']:<12} {chain['scan_out']:<13} {chain['domain']:<9} "
                     f"{chain['length']:>6} {chain['inversions']:>10}  {chain['polarity']:<10} "
                     f"{chain['flops'][0]:<{width}} {chain['flops'][-1]}")
    lines += [
        "",
        "3. Totals",
        "",
        "   The table below gives the chains and flops of each clock domain.",
        "",
        f"   {'domain':<9} {'chains':>6} {'flops':>7} {'shortest':>8} {'longest':>8}",
    ]
    for domain in domains:
        group = [chain["length"] for chain in chains if chain["domain"] == domain]
        lines.append(f"   {domain:<9} {len(group):>6} {sum(group):>7} {min(group):>8} {max(group):>8}")
    lines += [
        f"   {'all':<9} {len(chains):>6} {sum(lengths):>7} {min(lengths):>8} {max(lengths):>8}",
        "",
        f"   {complement} chains return the complement of the shifted bit and "
        f"{len(chains) - complement} the bit itself.",
        f"   The scan paths hold {sum(c['buffers'] for c in chains)} buffers, "
        f"{sum(c['inverters'] for c in chains)} inverters and {sum(c['latches'] for c in chains)} lockup latches.",
    ]
    if unscanned:
        groups = ", ".join(f"{name} ({count})" for name, count in sorted(unscanned.items()))
        lines += ["   Flops outside the chains, by instance:", f"   {groups}."]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def build(arguments):
    masters = read_lefs(arguments.lef)
    netlist = read_netlist(arguments.netlist)
    connect(netlist, masters)
    stitched = read_stitched(arguments.chains)

    count = len(netlist.buses.get("scan_in", []))
    if count == 0 or sorted(netlist.buses["scan_in"]) != sorted(netlist.buses.get("scan_out", [])):
        raise ChainError("scan_in and scan_out are missing or differ in width")
    for index in range(count):
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if port not in netlist.ports:
                raise ChainError(f"port {port} is missing")

    owner = {}
    memo = {}
    chains = [trace(netlist, masters, index, owner, memo) for index in range(count)]

    scan_flops = [name for name, (master, _pins) in netlist.cells.items() if SCAN_FLOP.match(master)]
    unchained = sorted(set(scan_flops) - set(owner))
    if unchained:
        raise ChainError(f"{len(unchained)} scan flops are on no chain, {unchained[0]} first")
    compare(chains, stitched, arguments.chains)

    unscanned = {}
    for name, (master, _pins) in netlist.cells.items():
        if SEQUENTIAL.match(master) and not SCAN_FLOP.match(master):
            group = name.split(".")[0]
            unscanned[group] = unscanned.get(group, 0) + 1
    return chains, unscanned


def remove_outputs(arguments):
    for path in (arguments.csv, arguments.txt):
        if os.path.exists(path):
            os.remove(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--txt", required=True)
    arguments = parser.parse_args()

    start = time.time()
    remove_outputs(arguments)
    try:
        chains, unscanned = build(arguments)
    except InputError as error:
        print(f"FAIL chain_table: {error}")
        sys.exit(2)
    except ChainError as error:
        print(f"FAIL chain_table: {error}")
        sys.exit(1)

    try:
        write_csv(arguments.csv, chains)
        write_text(arguments.txt, chains, arguments.netlist, unscanned)
    except OSError as error:
        remove_outputs(arguments)
        print(f"FAIL chain_table: cannot write {error.filename} ({error.strerror})")
        sys.exit(2)
    lengths = [chain["length"] for chain in chains]
    complement = sum(chain["polarity"] == "complement" for chain in chains)
    print(f"PASS chain_table: {len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to "
          f"{max(lengths)}, {complement} complementing, equal to {arguments.chains}, "
          f"{time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
