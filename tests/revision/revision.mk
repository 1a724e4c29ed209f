# ============================================================================
# revision.mk                       Scale tests against the RTL before 0x03
# ============================================================================
# Included from the top Makefile. Commit d03a329 is the last one before
# revision 0x03's formulas. make formulas-before takes its RTL into a
# folder of its own, raises only its ID revision to 0x03, and passes when
# test=ranging_steps and test=cinr_snr fail there for revision 0x02's
# formulas and pass on the checkout's RTL. make formulas-before-fault
# shows the check failing with the checkout's RTL as the tree before, and
# with the commit's RTL left at revision 0x02. Both need the repository's
# history.

FORMULAS_BEFORE := d03a329
FORMULAS_DIR     = build/revision$(DESIGN_TAG)
FORMULAS_TREE   := build/revision/tree-$(FORMULAS_BEFORE)
FORMULAS_PLAIN  := build/revision/tree-$(FORMULAS_BEFORE)-plain
FORMULAS_CHECK  := python3 tests/revision/formulas_before.py

.PHONY: formulas-before formulas-before-fault

# The copy differs from the commit in the revision line alone
$(FORMULAS_TREE)/rtl/rcu_csr.sv:
	rm -rf $(FORMULAS_TREE) && mkdir -p $(FORMULAS_TREE)
	git archive $(FORMULAS_BEFORE) rtl | tar -x -C $(FORMULAS_TREE)
	sed -i "s/Revision       = 8'h02;/Revision       = 8'h03;/" $@
	test $$(git show $(FORMULAS_BEFORE):rtl/rcu_csr.sv | diff - $@ | grep -c '^[<>]') -eq 2 \
	    || { rm -rf $(FORMULAS_TREE); exit 1; }

$(FORMULAS_PLAIN)/rtl/rcu_csr.sv:
	rm -rf $(FORMULAS_PLAIN) && mkdir -p $(FORMULAS_PLAIN)
	git archive $(FORMULAS_BEFORE) rtl | tar -x -C $(FORMULAS_PLAIN)

formulas-before: $(FORMULAS_TREE)/rtl/rcu_csr.sv
	$(FORMULAS_CHECK) $(FORMULAS_TREE) --design $(DESIGN_JSON) --out $(FORMULAS_DIR)

# The revised RTL as the tree before passes both runs, and the commit's RTL
# at revision 0x02 adds an ID error to each
formulas-before-fault: $(FORMULAS_PLAIN)/rtl/rcu_csr.sv
	rm -rf $(FORMULAS_DIR)/fault && mkdir -p $(FORMULAS_DIR)/fault
	! $(FORMULAS_CHECK) . --design $(DESIGN_JSON) --out $(FORMULAS_DIR) --logs $(FORMULAS_DIR)/fault/revised \
	    > $(FORMULAS_DIR)/fault/revised.log
	cat $(FORMULAS_DIR)/fault/revised.log
	grep -E "^formulas_before: before: ranging_steps: BENCH PASS, where it must fail" $(FORMULAS_DIR)/fault/revised.log
	grep -E "^formulas_before: before: cinr_snr: BENCH PASS, where it must fail" $(FORMULAS_DIR)/fault/revised.log
	grep -x "formulas_before: FAIL, 2 of 4 runs not as required" $(FORMULAS_DIR)/fault/revised.log
	! $(FORMULAS_CHECK) $(FORMULAS_PLAIN) --design $(DESIGN_JSON) --out $(FORMULAS_DIR) --logs $(FORMULAS_DIR)/fault/plain \
	    > $(FORMULAS_DIR)/fault/plain.log
	cat $(FORMULAS_DIR)/fault/plain.log
	grep -E "^formulas_before: before: ranging_steps: unexplained error: ID register reads revision 02" $(FORMULAS_DIR)/fault/plain.log
	grep -E "^formulas_before: before: cinr_snr: unexplained error: ID register reads revision 02" $(FORMULAS_DIR)/fault/plain.log
	grep -x "formulas_before: FAIL, 2 of 4 runs not as required" $(FORMULAS_DIR)/fault/plain.log
	@echo "formulas-before-fault: PASS, the check failed with the revised RTL and with revision 0x02's ID as the tree before"
