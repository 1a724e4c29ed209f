#!/bin/sh
# ============================================================================
# bench_fault.sh                   Patched bench on release 1.3's RTL
# ============================================================================
# Arguments: the copy's folder, the sign-off output folder, then the patches
# to apply, which leave out the RTL's.

set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

copy=$1
out=$2
shift 2
rm -rf "$copy"
mkdir -p "$copy/tests"
cp -r rtl tb model design.json "$copy/"
cp -r tests/cases tests/model "$copy/tests/"
for patch in "$@"; do
    patch -p1 -s --no-backup-if-mismatch -d "$copy" <"$patch"
done
if ! diff -r -q rtl "$copy/rtl"; then
    echo "bench_fault.sh: the copy's RTL is not release 1.3's"
    exit 1
fi
${PYTHON_EXE:-python3} flow/eco_source.py "$copy"

# The design and bench checks alone, on the copy's design file
config=$(dirname "$copy")/rcu_fault.toml
cat >"$config" <<TOML
include = ["signoff/rcu_eco.limits.toml", "signoff/rcu_block.toml"]
design  = "$copy/design.json"
TOML
mkdir -p "$(dirname "$out")"
signoff run "$config" --only design,bench --out "$out" >"$out.log" 2>&1 || true
verdict=$(tail -n 1 "$out.log")
case $verdict in
    "SIGNOFF FAIL "*) echo "sign-off on release 1.3's RTL: $verdict" ;;
    *) echo "bench_fault.sh: the sign-off run did not fail, see $out.log: $verdict"; exit 1 ;;
esac
python3 tests/eco/bench_fault.py "$out" "$copy/design.json"
