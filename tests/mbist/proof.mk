# ============================================================================
# proof.mk                          Mutant proofs of the self-test controller
# ============================================================================
# Included from the top Makefile.

PROOF_OUT      := build/mbist/proof
PROOF_FILES    := tests/mbist/proof.sh tests/mbist/mutate.py tests/mbist/trace.py \
                  tests/mbist/rcu_mbist_miter.sv tests/mbist/rcu_formal_start.v \
                  tests/scan/sg13g2_slgcp_1.v rtl/rcu_mbist.sv rtl/rcu_mbist_port.sv \
                  rtl/rcu_clock_gate.sv

.PHONY: mbist-mutant-proof mbist-mutant-proof-fault

# Sign-off mutant 22 against the release RTL, by k-induction from reset
mbist-mutant-proof: $(PROOF_FILES)
	PROOF_OUT=$(PROOF_OUT) bash tests/mbist/proof.sh proof

# The same proof must end with a counterexample on each bad input
mbist-mutant-proof-fault: $(PROOF_FILES)
	PROOF_OUT=$(PROOF_OUT)/faults bash tests/mbist/proof.sh faults
