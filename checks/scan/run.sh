#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh: scan shift simulation of the netlist
# -----------------------------------------------------------------------------
#
# Usage: checks/scan/run.sh --netlist FILE.v --chains FILE.txt [--work DIR]
#
# SIM is the simulator's compile-and-run command and SIM_NETLIST_OPTIONS its
# options for a netlist, both from tools/tools.mk. Every scan_out must return
# the shifted stream after exactly its chain's length, inverted once a flop, and
# every flop must hold the bit of its place in the chain file.
#
# To see the check fail, swap two flops of one chain in a copy of the chain
# file and run on it:
#
#   awk '/^chain 5 /{c=1; print; next} c==1 && !s {h=$0; s=1; next}
#        c==1 && s==1 {print; print h; s=2; next} {print}' \
#     build/flow/scan_chains.txt > /tmp/chains_swapped.txt
#   make check-scan CHECK_CHAINS=/tmp/chains_swapped.txt
#
# which must end in "FAIL scan".

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=""
chains=""
work="$root/build/checks/scan"

usage() {
  echo "usage: $0 --netlist FILE.v --chains FILE.txt [--work DIR]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist="$2"; shift 2 ;;
    --chains)  chains="$2"; shift 2 ;;
    --work)    work="$2"; shift 2 ;;
    *)         usage ;;
  esac
done

fail() {
  echo "FAIL scan: $1"
  exit 1
}

# Inputs
[ -n "$netlist" ] && [ -n "$chains" ] || usage
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain file $chains"
[ -n "${SIM:-}" ] || fail "SIM is not set"
cells="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell"
[ -d "$cells" ] || fail "no kit cell models under $cells"
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
chains=$(cd "$(dirname "$chains")" && pwd)/$(basename "$chains")
start=$(date +%s)

# Chain tables and flop probes
python3 "$root/checks/scan/scan_bench.py" "$netlist" "$chains" "$work/scan_chains.svh" \
  > "$work/bench.log" 2>&1 || { cat "$work/bench.log"; fail "chain file and netlist disagree"; }

# The kit has cell models for RVT only. LVT and SLVT cells have the same
# function, so the simulated copy names every cell by its RVT twin.
sed -E 's/^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > "$work/egx_netlist.v" \
  || fail "cannot copy the netlist"

# File list
list="$work/files.f"
{
  for group in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 \
               OA_RVT_TT_201020; do
    echo "-v $cells/asap7sc7p5t_$group.v"
  done
  echo "-v $cells/empty.v"
  for macro in fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64; do
    echo "$root/tb/macros/$macro.sv"
  done
  echo "$work/egx_netlist.v"
  echo "+incdir+$root/checks/scan"
  echo "+incdir+$work"
  echo "$root/checks/scan/egx_scan_tb.sv"
} > "$list"

# Simulation
log="$work/sim.log"
(cd "$work" && $SIM ${SIM_NETLIST_OPTIONS:-} -f "$list") > "$log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
result=$(grep -E "^SCAN (PASS|FAIL)" "$log" | tail -1)
[ -n "$result" ] || result="SCAN FAIL no result line"

if [ $code -eq 0 ] && [ "${result#SCAN PASS}" != "$result" ]; then
  echo "PASS scan: ${result#SCAN PASS }, $seconds s, $(basename "$netlist")"
  exit 0
fi
grep -E "scan_out|holds|wrong bits|rror" "$log" | head -12
detail=${result#SCAN PASS }
fail "${detail#SCAN FAIL }, exit $code, $seconds s, see $log"
