# ============================================================================
# proof.mk                          Mutant proof of the reset pipeline
# ============================================================================
# Included from the top Makefile.

RESET_PROOF_OUT   := build/reset/proof
RESET_PROOF_FILES := tests/reset/proof.sh tests/reset/mutate.py tests/reset/rcu_reset_miter.sv \
                     tests/mbist/rcu_formal_start.v tests/mbist/trace.py rtl/rcu_reset_sync.sv

.PHONY: reset-mutant-proof reset-mutant-proof-fault

# Sign-off mutant 19 against the release RTL, with test_mode held at 0
reset-mutant-proof: $(RESET_PROOF_FILES)
	PROOF_OUT=$(RESET_PROOF_OUT) bash tests/reset/proof.sh proof

# The same proof must end with a counterexample on each bad input
reset-mutant-proof-fault: $(RESET_PROOF_FILES)
	PROOF_OUT=$(RESET_PROOF_OUT)/faults bash tests/reset/proof.sh faults
