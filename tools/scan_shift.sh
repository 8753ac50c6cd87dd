#!/bin/bash
# ============================================================
# scan_shift.sh : scan shift simulation of a netlist in Poppy
# ============================================================

set -euo pipefail

netlist=$(realpath "$1")
chains=$(realpath "$2")
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)
models=$FLOW_HOME/platforms/asap7/verilog

mkdir -p "$work"
cd "$work"

# Cell models exist for RVT only, and the other flavours share their function
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > netlist.v

cat > files.f <<LIST
netlist.v
$models/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$models/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$models/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
$models/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$models/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
$models/stdcell/empty.v
$root/tb/models/fakeram_256x64.v
$root/tb/models/fakeram7_256x34.v
$root/scan/scan_shift_tb.v
LIST

lengths=$(awk 'NR > 1 { printf "+length%d=%d ", $1, $3 }' "$chains")

poppy sim -f files.f --top scan_shift_tb --seed 1 -nospecify $lengths > scan_shift.log 2>&1 || {
    tail -25 scan_shift.log
    exit 1
}
grep "scan_shift: PASS" scan_shift.log
