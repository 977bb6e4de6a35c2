#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh: four-state check of egx control outputs after reset
# -----------------------------------------------------------------------------
#
# Usage: checks/xprop/run.sh [--rtl DIR] [--work DIR]
#
# SIM names the four-state simulator's compile-and-run command (tools/tools.mk
# sets it). The script adds "-f LIST" and plusargs, and needs exit status 0 and
# the line "XPROP PASS" from each of its two runs: plane enables left at 0 after
# reset, then written to all ones.
#
# --rtl DIR takes the RTL files from DIR instead of rtl/. To see the check fail,
# copy rtl/ to a scratch folder, cut the driver of csr_ack there, and run on it:
#
#   mkdir -p /tmp/xprop_bad && cp rtl/*.sv /tmp/xprop_bad/
#   sed -i -e 's/\([^.]\)\bcsr_ack\b/\1csr_ack_cut/g' \
#          -e 's/output logic         csr_ack_cut,/output logic         csr_ack,/' \
#          -e 's/^);$/);\n  logic csr_ack_cut;/' /tmp/xprop_bad/egx.sv
#   checks/xprop/run.sh --rtl /tmp/xprop_bad
#
# which must end in "xprop: FAIL".

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir="$root/rtl"
work="$root/build/xprop"

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)  rtl_dir=$(cd "$2" && pwd); shift 2 ;;
    --work) work="$2"; shift 2 ;;
    *)      echo "usage: $0 [--rtl DIR] [--work DIR]" >&2; exit 2 ;;
  esac
done

if [ -z "${SIM:-}" ]; then
  echo "xprop: FAIL, SIM is not set" >&2
  exit 1
fi
cells="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell"
if [ ! -d "$cells" ]; then
  echo "xprop: FAIL, no kit cell models under $cells" >&2
  exit 1
fi

# File list: the design's RTL and macro models, the kit cells the RTL instantiates
mkdir -p "$work"
list="$work/files.f"
python3 - "$root/design.json" "$rtl_dir" "$root" > "$list" <<'EOF' || { echo "xprop: FAIL, cannot read design.json" >&2; exit 1; }
import json, os, sys
design = json.load(open(sys.argv[1]))
rtl_dir, root = sys.argv[2], sys.argv[3]
for name in design["bench"]["files"]:
    if name.startswith("tb/macros/"):
        print(os.path.join(root, name))
for name in design["files"]:
    print(os.path.join(rtl_dir, os.path.basename(name)) if name.startswith("rtl/") else os.path.join(root, name))
print(os.path.join(root, "checks/xprop/egx_xprop_tb.sv"))
EOF
for cell in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 OA_RVT_TT_201020; do
  echo "-v $cells/asap7sc7p5t_$cell.v" >> "$list"
done

# Two runs
status=0
for planes in 0 f; do
  log="$work/planes_$planes.log"
  (cd "$root" && $SIM -f "$list" "+planes=$planes") > "$log" 2>&1
  code=$?
  if [ $code -ne 0 ] || ! grep -q "^XPROP PASS planes=$planes" "$log"; then
    echo "xprop: planes=$planes failed (exit $code), see $log"
    grep -E "unknown outputs|XPROP|rror" "$log" | head -8
    status=1
  else
    echo "xprop: planes=$planes passed"
  fi
done

if [ $status -eq 0 ]; then
  echo "xprop: PASS"
else
  echo "xprop: FAIL"
fi
exit $status
