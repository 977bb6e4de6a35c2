#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh: capture clock simulation of the netlist
# -----------------------------------------------------------------------------
#
# Usage: checks/capture/run.sh --netlist FILE.v [--work DIR] [+occ_rounds=N]
#
# SIM is the simulator's compile-and-run command and SIM_NETLIST_OPTIONS its
# options for a netlist, both from tools/tools.mk. In shift the core_clk and
# link_clk roots and every branch gate must pulse with scan_clk alone. In
# capture every gate must give exactly two pulses of its functional period after
# occ_start and none elsewhere, and every root must follow its functional clock.
#
# To see the check fail, raise occ_start for a second round in one capture:
#
#   make check-capture CAPTURE_ARGS=+occ_rounds=2
#
# or keep the core controller's second pulse flop at 0 in a copy of the netlist:
#
#   sed "/u_occ_core\.pulse_q\[1\]/,/\.D(/ s/\.D([^)]*)/.D(1'b0)/" \
#     build/checks/5_place.v > /tmp/one_pulse.v
#   make check-capture CHECK_NETLIST=/tmp/one_pulse.v
#
# Each must end in "FAIL capture".

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=""
work="$root/build/checks/capture"
plusargs=""

usage() {
  echo "usage: $0 --netlist FILE.v [--work DIR] [+occ_rounds=N]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist="$2"; shift 2 ;;
    --work)    work="$2"; shift 2 ;;
    +*)        plusargs="$plusargs $1"; shift ;;
    *)         usage ;;
  esac
done

fail() {
  echo "FAIL capture: $1"
  exit 1
}

# Inputs
[ -n "$netlist" ] || usage
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -n "${SIM:-}" ] || fail "SIM is not set"
cells="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell"
[ -d "$cells" ] || fail "no kit cell models under $cells"
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
start=$(date +%s)

# Monitors of the roots and gates
python3 "$root/checks/capture/capture_bench.py" "$netlist" "$work/clock_monitors.svh" \
  > "$work/bench.log" 2>&1 || { cat "$work/bench.log"; fail "clock structure not found"; }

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
  echo "$root/checks/capture/egx_capture_pkg.sv"
  echo "$root/checks/capture/egx_clock_monitor.sv"
  echo "$root/checks/capture/egx_capture_tb.sv"
} > "$list"

# Simulation
log="$work/sim.log"
(cd "$work" && $SIM ${SIM_NETLIST_OPTIONS:-} -f "$list" $plusargs) > "$log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
result=$(grep -E "^CAPTURE (PASS|FAIL)" "$log" | tail -1)
[ -n "$result" ] || result="CAPTURE FAIL no result line"

if [ $code -eq 0 ] && [ "${result#CAPTURE PASS}" != "$result" ]; then
  echo "PASS capture: ${result#CAPTURE PASS }, $seconds s, $(basename "$netlist")"
  exit 0
fi
grep -E "FAILED|: (pulse|capture|clock|expected)|rror" "$log" | head -12
detail=${result#CAPTURE PASS }
fail "${detail#CAPTURE FAIL }, exit $code, $seconds s, see $log"
