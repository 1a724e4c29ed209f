#!/bin/bash
# ============================================================================
# proof.sh                         Mutant proofs of the self-test controller
# ============================================================================

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

mode=${1:-}
out=${PROOF_OUT:-build/mbist/proof}
depth=16
limit=240

case "$mode" in
    proof|faults) ;;
    *) echo "usage: proof.sh proof|faults"; exit 2 ;;
esac

mkdir -p "$out"
out=$(cd "$out" && pwd)

for tool in sby yosys yosys-smtbmc yices-smt2 python3 timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "proof.sh: $tool is not installed, so nothing is proved"
        exit 2
    fi
done

# ============================================================================
# One run: a mutated copy, the miter and a SymbiYosys job
# ============================================================================

# run NAME CHANGE PORTS MODE leaves the job's verdict in $verdict
run() {
    local name=$1 change=$2 ports=$3 task=$4
    local job="$out/$name"
    verdict=ERROR
    rm -rf "$job" "$job.sby"

    if ! python3 tests/mbist/mutate.py "$change" rtl/rcu_mbist.sv "$out/$name.mutant.sv"; then
        echo "$name: the mutated copy could not be written"
        return
    fi

    cat >"$job.sby" <<EOF
[options]
mode $task
multiclock on
depth $depth
timeout $limit

[engines]
smtbmc yices

[script]
read_verilog -formal rcu_formal_start.v
read_slang --threads 1 --top rcu_mbist_miter -G PORTS=$ports rcu_mbist.sv rcu_mbist_mutant.sv rcu_mbist_port.sv rcu_clock_gate.sv sg13g2_slgcp_1.v rcu_mbist_miter.sv
prep -top rcu_mbist_miter

[files]
$root/rtl/rcu_mbist.sv
rcu_mbist_mutant.sv $out/$name.mutant.sv
$root/rtl/rcu_mbist_port.sv
$root/rtl/rcu_clock_gate.sv
$root/tests/scan/sg13g2_slgcp_1.v
$root/tests/mbist/rcu_mbist_miter.sv
$root/tests/mbist/rcu_formal_start.v
EOF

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
    grep -Eq "summary: +failed assertion rcu_mbist_miter\.[a-z_]+_equal .* step [0-9]+" "$out/$1.log"
}

# Step table of a counterexample, copy 0 original and copy 1 mutated
show_trace() {
    local name=$1
    local copy0="g_copy<0>.u_group.g_mbist.u_mbist"
    local copy1="g_copy<1>.u_group.g_mbist.u_mbist"
    python3 tests/mbist/trace.py "$out/$name/engine_0/trace.vcd" \
        clk=clk clear_n=clear_n mbist_start=mbist_start \
        test_start="$copy0.test_start" count="$copy0.count" \
        element="$copy0.element" \
        operation_element_0="$copy0.operation_element" \
        operation_element_1="$copy1.operation_element" \
        tag_3_0="$copy0.tag_element:15:12" tag_3_1="$copy1.tag_element:15:12" \
        mismatch="$copy0.mismatch" \
        fail_at_0="$copy0.mbist_fail_at" fail_at_1="$copy1.mbist_fail_at" \
        | sed "s/^/$name:   /"
}

# ============================================================================
# Proof of mutant 22
# ============================================================================

if [ "$mode" = proof ]; then
    run mutant_22 mutant_22 1 prove
    proved=$verdict
    run mutant_22_reach mutant_22 1 cover
    reached=$verdict

    if [ "$proved" = PASS ] && [ "$reached" = PASS ]; then
        echo "PROOF PASS: mutant 22 changes no output of the controller and its ports"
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

# The recorded element taken from element at a start, with the ports, and
# mutant 22 on the controller alone, whose compare results are then free
failed=0
for entry in record_element:record_element:1 controller_alone:mutant_22:0; do
    IFS=: read -r name change ports <<<"$entry"
    run "$name" "$change" "$ports" prove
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
