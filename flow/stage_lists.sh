#!/bin/bash
# ============================================================================
# stage_lists.sh                    Instance lists of every saved stage
# ============================================================================
# Usage: stage_lists.sh BUILD_DIR OUT_DIR, with PNR set to the router's
# command line. The synthesized netlist counts as stage 1_synth.

set -euo pipefail
build=$1
out=$2
mkdir -p "$out"
awk '/^ *sg13g2_|^ *RM_IHPSG13/ { name = $2; sub(/^\\/, "", name); print name "\t" $1 }' "$build/synth/rcu.v" > "$out/1_synth.tsv"
test -s "$out/1_synth.tsv"
for odb in "$build"/[2-6]_*.odb; do
    stage=$(basename "$odb" .odb)
    ODB=$odb LIST=$out/$stage.tsv $PNR flow/list_instances.tcl > "$out/$stage.log" 2>&1 \
        || { tail -5 "$out/$stage.log"; exit 1; }
done
ls "$out"/*.tsv | wc -l
