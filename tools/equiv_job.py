#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# equiv_job.py: eqcheck jobs for the synthesized and the final netlist
# -----------------------------------------------------------------------------
import argparse
import os
import re
import sys

TOP = "egx"
CLOCKS = ["core_clk", "link_clk", "reg_clk", "scan_clk"]

# Findings of the reference under which an x of the RTL may take any value
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}

USAGE = r"""equiv_job.py JOB [--netlist FILE] [--reference FILE] [--remove-port PORT]...
             [--constant NAME=0|1]... [--budget SECONDS] LIBERTY...

Writes the eqcheck job JOB. The reference is in/ref.v beside JOB and the
netlist is in/egx.v, or with --netlist a copy of FILE in in/, without the
outputs that --remove-port names. With --reference, in/ref.v becomes a copy of
that netlist without those outputs too, and the job takes no synthesis hints,
which belong to the RTL reference alone.

Bad input of the final netlist, after make equiv-final: in a copy of
BUILD/equiv_final, the buffer or inverter that drives csr_ack becomes an x2
inverter or buffer, one line changed.
  cp -r BUILD/equiv_final BUILD/equiv_bad && cd "$(realpath BUILD/equiv_bad)"
  sed -z -i -E 's/ (INV|BUF)x[0-9]+f?(_ASAP7_75t_[A-Z]+ [^ ]+ \(\.A\([^)]*\),\n *\.Y\(csr_ack\)\);)/ \1@\2/;
    s/ INV@/ BUFx2/; s/ BUF@/ INVx2/' in/final.v
  diff ../equiv_final/in/final.v in/final.v     # one line
  eqcheck --config job.yaml; echo $?            # 1, not equivalent
"""


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def constant(text):
    name, _, value = text.partition("=")
    if not name or value not in ("0", "1"):
        raise argparse.ArgumentTypeError(f"{text}: not NAME=0 or NAME=1")
    return name, value


def without_outputs(text, ports):
    # Port list of the top module
    header = re.search(rf"^module\s+{TOP}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"equiv_job.py: no module {TOP} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"equiv_job.py: {port} is not a port of {TOP}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Each port becomes a wire, so its drivers and readers stay as they are
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text)
        if count != 1:
            sys.exit(f"equiv_job.py: {count} output declarations of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("job")
    parser.add_argument("libraries", nargs="+")
    parser.add_argument("--netlist")
    parser.add_argument("--reference")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], type=constant)
    parser.add_argument("--budget", type=int, default=3600)
    args = parser.parse_args()
    if args.remove_port and not args.netlist:
        parser.error("--remove-port needs --netlist")
    folder = os.path.dirname(args.job)

    with open(os.path.join(folder, "in", "ref.findings")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    golden_x = "dont_care" if kinds & LOOSE_FINDINGS else "free"

    netlist = "in/egx.v"
    if args.netlist:
        netlist = "in/" + os.path.basename(args.netlist)
        with open(args.netlist) as handle:
            text = handle.read()
        with open(os.path.join(folder, netlist), "w") as handle:
            handle.write(without_outputs(text, args.remove_port))

    if args.reference:
        with open(args.reference) as handle:
            text = handle.read()
        with open(os.path.join(folder, "in", "ref.v"), "w") as handle:
            handle.write(without_outputs(text, args.remove_port))

    # Several clocks, so the pulse guard is off: crossings are signed off apart
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        f"  - ['{netlist}', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(args.libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
    ]
    if args.constant:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in args.constant) + "}")
    if not args.reference:
        lines.append("hints: ['in/stages']")
    lines += [
        "threads: 4",
        f"budget_wall_s: {args.budget}",
        "report_json: equiv.json",
    ]
    with open(args.job, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
