#!/bin/bash
# ============================================================================
# proof.sh                         Mutant proofs of the reset pipeline
# ============================================================================

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

mode=${1:-}
out=${PROOF_OUT:-build/reset/proof}
depth=8
limit=120

case "$mode" in
    proof|faults) ;;
    *) echo "usage: proof.sh proof|faults"; exit 2 ;;
esac

mkdir -p "$out"
out=$(cd "$out" && pwd)

for tool in sby yosys yosys-smtbmc z3 python3 timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "proof.sh: $tool is not installed, so nothing is proved"
        exit 2
    fi
done

# ============================================================================
# One run: a mutated copy, the miter and a SymbiYosys job
# ============================================================================

# run NAME CHANGE FUNCTION MODE leaves the job's verdict in $verdict
run() {
    local name=$1 change=$2 function=$3 task=$4
    local job="$out/$name"
    verdict=ERROR
    rm -rf "$job" "$job.sby"

    if ! python3 tests/reset/mutate.py "$change" rtl/rcu_reset_sync.sv "$out/$name.mutant.sv"; then
        echo "$name: the mutated copy could not be written"
        return
    fi

    cat >"$job.sby" <<END
[options]
mode $task
multiclock on
depth $depth
timeout $limit

[engines]
smtbmc z3

[script]
read_verilog -formal rcu_formal_start.v
read_slang --threads 1 --top rcu_reset_miter -G FUNCTION=$function rcu_reset_sync.sv rcu_reset_sync_mutant.sv rcu_reset_miter.sv
prep -top rcu_reset_miter

[files]
$root/rtl/rcu_reset_sync.sv
rcu_reset_sync_mutant.sv $out/$name.mutant.sv
$root/tests/reset/rcu_reset_miter.sv
$root/tests/mbist/rcu_formal_start.v
END

    local start=$SECONDS
    timeout $((limit + 60)) sby -f -j 1 -d "$job" "$job.sby" >"$job.log" 2>&1
    if [ -s "$job/status" ]; then
        verdict=$(cut -d' ' -f1 "$job/status")
    elif grep -q "Keyboard interrupt or external termination" "$job.log"; then
        verdict=TIMEOUT
    fi
    echo "$name: $task run $verdict after $((SECONDS - start)) s, log $job.log"
    grep -E "summary: +(failed assertion|reached cover)|summary: successful proof" "$job.log" | sed "s/^.*summary: */$name:   /"
}

# A counterexample counts only when an output of the two copies differs
output_differs() {
    grep -Eq "summary: +failed assertion rcu_reset_miter\.[a-z_]+_equal at " "$out/$1.log"
}

# Step table of a counterexample, copy 0 original and copy 1 mutated
show_trace() {
    local name=$1
    python3 tests/mbist/trace.py "$out/$name/engine_0/trace.vcd" \
        clk=clk rst_n=rst_n test_mode=test_mode \
        early_0="u_original.rst_early_n" early_1="u_mutant.rst_early_n" \
        clear_0="u_original.clear_n" clear_1="u_mutant.clear_n" \
        | sed "s/^/$name:   /"
}

# ============================================================================
# Proof of mutant 19
# ============================================================================

if [ "$mode" = proof ]; then
    run mutant_19 mutant_19 1 prove
    proved=$verdict
    run mutant_19_reach mutant_19 1 cover
    reached=$verdict

    if [ "$proved" = PASS ] && [ "$reached" = PASS ]; then
        echo "PROOF PASS: mutant 19 changes neither output of the reset pipeline while test_mode is 0"
        exit 0
    fi
    [ "$proved" = PASS ] || echo "proof.sh: the proof ended $proved, which is no proof"
    [ "$reached" = PASS ] || echo "proof.sh: the cover run ended $reached, so the proof may be vacuous"
    echo "PROOF FAIL"
    exit 1
fi

# ============================================================================
# Bad inputs: each must end with a counterexample on an output
# ============================================================================

# Two mutants that change the pipeline in function, and mutant 19 with
# test_mode free
failed=0
for entry in early_held:early_held:1 clear_early:clear_early:1 test_mode_free:mutant_19:0; do
    IFS=: read -r name change function <<<"$entry"
    run "$name" "$change" "$function" prove
    if [ "$verdict" = FAIL ] && output_differs "$name"; then
        show_trace "$name"
        echo "$name: the proof fails with a counterexample on an output, as it should"
    else
        echo "$name: the proof ended $verdict with no counterexample on an output"
        failed=1
    fi
done

if [ $failed -eq 0 ]; then
    echo "FAULTS PASS: every bad input gave a counterexample"
else
    echo "FAULTS FAIL"
fi
exit $failed
