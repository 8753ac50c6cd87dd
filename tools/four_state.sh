#!/bin/bash
# ============================================================
# four_state.sh : four-state reset check in Poppy
# ============================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
models=$FLOW_HOME/platforms/asap7/verilog
work=$2
mkdir -p "$work"

# Design: the RTL, or a netlist with its cells as RVT models
if [ "$1" = rtl ]; then
    design="-y $root/rtl +libext+.v"
else
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$1" > "$work/netlist.v"
    design="$(realpath "$work/netlist.v")"
fi

cd "$work"
cat > files.f <<LIST
$design
-v $models/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v $models/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v $models/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
-v $models/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $models/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
-v $models/stdcell/empty.v
-v $root/tb/models/fakeram_256x64.v
-v $root/tb/models/fakeram7_256x34.v
$root/verify/four_state_tb.v
LIST

poppy sim -f files.f --top four_state_tb --seed 1 -nospecify > four_state.log 2>&1 || {
    tail -25 four_state.log
    exit 1
}
grep "four_state: PASS" four_state.log
