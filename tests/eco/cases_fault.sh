#!/bin/sh
# ============================================================================
# cases_fault.sh                   Cases comparison on bad copies
# ============================================================================
# Arguments: the patched copy's folder, then an output folder.

set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

source=$1
out=$2
compare="python3 tests/eco/cases_diff.py"
python3 tests/eco/cases_faults.py "$source/model" "$source/tests/cases" "$out" >"$out.log" 2>&1 ||
    { echo "cases_faults.py failed, see $out.log"; exit 1; }

# Each bad copy must fail, naming its case and nothing else
failed=0
for copy in unrelated:workload removed:broken revision:config; do
    name=${copy%%:*}
    case=${copy#*:}
    log="$out/$name.log"
    if $compare tests/cases "$out/$name" --model "$source/model" >"$log" 2>&1; then
        echo "$name: the comparison passes on the bad copy"
        failed=1
        continue
    fi
    named=$(sed -n 's/^    UNEXPLAINED \([a-z_]*\):.*/\1/p' "$log" | sort -u | tr '\n' ' ')
    if [ "$named" != "$case " ]; then
        echo "$name: the comparison fails, but names cases '$named' rather than '$case'"
        failed=1
        continue
    fi
    grep '^    UNEXPLAINED ' "$log" | sed "s/^    /$name: /"
    echo "$name: the comparison fails on case $case, as it should: $(tail -n 1 "$log")"
done

# The same generator under revision 0x01's rule gives release 1.3's cases
# exactly, and the comparison explains every record of the new cases
control="$out/revision_0x01"
if ! diff -r -q --exclude README.rst --exclude 'quiet.*' --exclude 'threshold_edge.*' tests/cases "$control"; then
    echo "revision 0x01: the generator no longer gives release 1.3's cases under revision 0x01's rule"
    failed=1
fi
if $compare "$control" "$source/tests/cases" --model "$source/model" >"$out/revision_0x01.log" 2>&1; then
    grep -E '^case (quiet|threshold_edge):|summary record|M = H = [1-9]' "$out/revision_0x01.log" | sed 's/^/revision 0x01: /'
    echo "revision 0x01: $(grep -c ', removed: ' "$out/revision_0x01.log") ranging records removed at M = H, $(tail -n 1 "$out/revision_0x01.log")"
else
    echo "revision 0x01: the comparison fails on revision 0x01's records of the patched cases, see $out/revision_0x01.log"
    failed=1
fi
exit $failed
