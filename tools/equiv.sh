#!/bin/sh
# ============================================================================
# equiv.sh                          Equivalence of a netlist with the RTL
# ============================================================================
# Usage: equiv.sh WORK_DIR NETLIST STAGES_DIR RTL_FILE...
# RTL_MACROS names the memory macros and RTL_DEFINES the defines of the
# design description.
# Proves NETLIST equal to the RTL with eqcheck, guided by the stages that
# synthesis wrote. The scan outputs are taken off both sides and scan_en is
# held at 0, so a scan-stitched netlist is compared in functional mode. test_mode
# is held at 0 as well: the reset bypass it selects is a gate ahead of every
# clear, which may pulse when test_mode and rst_n switch together.

set -e
work=$1
netlist=$2
stages=$3
shift 3

platform=$FLOW_HOME/platforms/ihp-sg13g2
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cells_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
wall_s=${EQUIV_WALL_S:-3600}
threads=${THREADS:-8}
macros=${RTL_MACROS:?equiv.sh: RTL_MACROS names no memory macro}
defines=${RTL_DEFINES:-}

# eqcheck refuses paths through links and inputs in its working folder.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
root=$(pwd)

# Reference from the RTL, without the scan outputs
options=""
liberty_files="'in/cells.lib'"
cp "$cells_lib" "$work/in/cells.lib"
for macro in $macros; do
    options="$options --lib $memories/lib/${macro}_slow_1p08V_125C.lib"
    cp $memories/lib/${macro}_slow_1p08V_125C.lib "$work/in/$macro.lib"
    liberty_files="$liberty_files, 'in/$macro.lib'"
done
for name in $defines; do
    options="$options -D $name"
done
gatesyn ref --top rcu --lib "$cells_lib" $options \
    --remove-port scan_out --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 5; }

# Netlist copy with the scan outputs turned into plain wires
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(';', text.index('module rcu'))
header = text[:header_end]
header = re.sub(r',\s*scan_out\b', '', header)
header = re.sub(r'\bscan_out\s*,\s*', '', header)
body = re.sub(r'^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;', r'\1wire\2 scan_out;', text[header_end:], count=1, flags=re.M)
if 'scan_out' in header or 'wire [15:0] scan_out;' not in body:
    sys.exit('equiv.sh: scan_out not found as expected in the netlist')
open(sys.argv[2], 'w').write(header + body)
PYTHON

cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rcu'
verilog_design2_top: 'rcu'
liberty_files: [$liberty_files]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
budget_wall_s: $wall_s
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
cd "$root"
case $status in
    0) echo "equiv: $netlist equals the RTL" ;;
    *) echo "equiv: $netlist not proved (eqcheck exit $status), see $work/run.log"; exit 1 ;;
esac
