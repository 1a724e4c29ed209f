# ============================================================================
# scan.mk                           Scan chain simulation of the netlists
# ============================================================================
# Included from the top Makefile after flow/flow.mk.

SCAN_FILES     := tests/scan/run.sh tests/scan/scan_tb.sv tests/scan/sg13g2_slgcp_1.v

.PHONY: scan-sim scan-sim-place scan-sim-faults

scan-sim: $(FINAL_NETLIST) $(SCAN_FILES)
	DESIGN_JSON=$(DESIGN_JSON) bash tests/scan/run.sh $(FINAL_NETLIST) $(SCAN_DIR)/final

scan-sim-place: $(PLACE_NETLIST) $(SCAN_FILES)
	DESIGN_JSON=$(DESIGN_JSON) bash tests/scan/run.sh $(PLACE_NETLIST) $(SCAN_DIR)/place

# The simulation must fail on a copy of the final netlist with two scan
# connections swapped between chains 3 and 5 and chain 10 cut open, and
# name exactly those three chains.
scan-sim-faults: $(FINAL_NETLIST) $(SCAN_FILES) tests/scan/break_chains.py
	mkdir -p $(SCAN_DIR)/faults
	python3 tests/scan/break_chains.py $(FINAL_NETLIST) $(SCAN_DIR)/faults/rcu_faults.v
	! DESIGN_JSON=$(DESIGN_JSON) bash tests/scan/run.sh $(SCAN_DIR)/faults/rcu_faults.v $(SCAN_DIR)/faults > $(SCAN_DIR)/faults/result.log 2>&1
	@cat $(SCAN_DIR)/faults/result.log
	test "$$(grep -o '^scan: shift chain [0-9]* FAILS' $(SCAN_DIR)/faults/result.log | awk '{print $$4}' | tr '\n' ' ')" = "3 5 10 "
