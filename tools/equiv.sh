#!/bin/bash
# ============================================================
# equiv.sh : eqcheck of a layout netlist against the RTL
# ============================================================

set -euo pipefail

netlist=$(realpath "$1")
work=$(realpath -m "$2")
hints=${3:+$(realpath "$3")}
rtl=${EQUIV_RTL:-$(cd "$(dirname "$0")/.." && pwd)/rtl}
kit=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")

# eqcheck refuses inputs in its own folder and paths through a link
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# Libraries of the flavours in the netlist
# RVT is always read, because the clock gates of the reference are RVT.
libraries=("$kit/fakeram_256x64.lib" "$kit/fakeram7_256x34.lib")
for flavour in RVT LVT SLVT; do
    if [ $flavour = RVT ] || grep -q "_ASAP7_75t_${flavour%VT}\b" "$netlist"; then
        libraries+=("$kit/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz"
                    "$kit/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz"
                    "$kit/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz"
                    "$kit/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz"
                    "$kit/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
    fi
done

# Reference without the scan outputs
gatesyn ref --top btbpf $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out \
    -o in/ref.v -y "$rtl" +libext+.v "$rtl/btbpf.v" > ref.log 2>&1 || {
    tail -20 ref.log
    exit 4
}

# Netlist without the scan outputs
python3 - "$netlist" in/net.v <<'SCRIPT'
import re
import sys

text = open(sys.argv[1]).read()
header, body = text.split(';', 1)
opening = header.index('(')
ports = [port.strip() for port in header[opening + 1:header.rindex(')')].split(',')]
header = header[:opening + 1] + ', '.join(port for port in ports if port != 'scan_out') + ')'
body, count = re.subn(r'\boutput\s+(\[15:0\]\s+)?scan_out\s*;', r'wire \1scan_out;', body)
if count != 1:
    sys.exit('scan_out is not declared as an output of the netlist')
open(sys.argv[2], 'w').write(header + ';' + body)
SCRIPT

# Job
# Several clocks need control_rule off, so glitches and crossings are left
# to the crossing check of sign-off.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: btbpf"
    echo "verilog_design2_top: btbpf"
    echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [clk, pclk]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "threads: ${EQUIV_THREADS:-4}"
    echo "budget_wall_s: ${EQUIV_WALL:-3600}"
    if [ -n "$hints" ]; then
        echo "hints: ['$hints']"
    fi
} > job.yaml

start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
echo "equiv: eqcheck exit $status after $(( $(date +%s) - start )) s"
exit $status
