# ============================================================================
# power.mk                          Workload power and clock-gating reports
# ============================================================================
# Included from the top Makefile after flow/flow.mk. The reports read a saved
# stage of BUILD_DIR, such as make power-report POWER_STAGE=5_global_route,
# and write into POWER_DIR alone, so BUILD_DIR may be another build's folder.
# No file of BUILD_DIR is a prerequisite here: the stamps read them, so that
# a report never starts the layout rules of flow/flow.mk on that folder.

POWER_STAGE    ?= 6_final
POWER_DIR      ?= build/power/$(notdir $(BUILD_DIR))/$(POWER_STAGE)
SIGNOFF_REPORT ?=
POWER_THREADS  ?= 4

POWER_ODB      := $(BUILD_DIR)/$(POWER_STAGE).odb
POWER_DEF      := $(BUILD_DIR)/$(POWER_STAGE).def
POWER_ACTIVITY := $(POWER_DIR)/activity/activity.saif
POWER_TABLE    := $(POWER_DIR)/instances.tsv
POWER_SCRIPTS  := flow/power.tcl flow/extraction.tcl $(FLOW_COMMON) $(SDC_FILES) tools/tools.mk
POWER_REASONS  := flow/power_free_running.tsv
BENCH_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)
ACTIVITY_FILES := tools/sim_activity.sh tests/scan/sg13g2_slgcp_1.v $(BENCH_FILES) tests/cases/workload.stim.hex \
                  tests/cases/workload.expect.hex

# The stage's own netlist where the flow wrote one, else one from its database
ifneq ($(wildcard $(BUILD_DIR)/$(POWER_STAGE).v),)
POWER_NETLIST  := $(BUILD_DIR)/$(POWER_STAGE).v
NETLIST_RULE   :=
else
POWER_NETLIST  := $(POWER_DIR)/netlist.v
NETLIST_RULE   := $(POWER_NETLIST)
endif

.PHONY: power-report gating-report power-activity power-report-fault

# ============================================================================
# Stamps
# ============================================================================

POWER_PERIOD   := $(POWER_DIR)/period.txt

$(POWER_PERIOD): FORCE
	@mkdir -p $(dir $@)
	@printf 'FUNC_PERIOD=%s\n' '$(FUNC_PERIOD)' > $@.new
	@if [ -f $@ ] && cmp -s $@ $@.new; then rm -f $@.new; else mv -f $@.new $@; fi

$(POWER_DIR)/netlist.stamp: FORCE
	@test -f $(POWER_ODB) || { echo "power.mk: no $(POWER_ODB)"; exit 1; }
	@$(STAMP) $@ $(POWER_ODB) flow/power_netlist.tcl

$(POWER_DIR)/activity.stamp: $(POWER_PERIOD) $(NETLIST_RULE) FORCE
	@$(STAMP) $@ $(POWER_PERIOD) $(POWER_NETLIST) $(ACTIVITY_FILES)

$(POWER_DIR)/power.stamp: $(POWER_PERIOD) $(POWER_ACTIVITY) FORCE
	@test -f $(POWER_ODB) || { echo "power.mk: no $(POWER_ODB)"; exit 1; }
	@$(STAMP) $@ $(POWER_PERIOD) $(POWER_ODB) $(POWER_ACTIVITY) $(POWER_SCRIPTS)

# ============================================================================
# Netlist and activity
# ============================================================================

$(POWER_DIR)/netlist.v: $(POWER_DIR)/netlist.stamp
	ODB=$(POWER_ODB) NETLIST=$@ $(TIMEOUT) 600 $(PNR) -log $(POWER_DIR)/netlist.log flow/power_netlist.tcl \
	    > /dev/null 2>&1 || { tail -20 $(POWER_DIR)/netlist.log; exit 1; }

power-activity: $(POWER_ACTIVITY)

$(POWER_ACTIVITY): $(POWER_DIR)/activity.stamp
	bash tools/sim_activity.sh $(POWER_NETLIST) $(POWER_DIR)/activity $(FUNC_PERIOD) $(POWER_THREADS)

# ============================================================================
# Power of each instance
# ============================================================================

# The instance table is written only by a session that ends with its count
# line, so a failed session leaves none behind.
$(POWER_TABLE): $(POWER_DIR)/power.stamp
	rm -f $@
	ODB=$(POWER_ODB) SAIF=$(POWER_ACTIVITY) OUT_DIR=$(POWER_DIR) \
	    /usr/bin/time -f "power: timing and power took %e s, peak memory %M kB" \
	    $(TIMEOUT) 1200 $(PNR) -log $(POWER_DIR)/power.log flow/power.tcl > $(POWER_DIR)/power.time 2>&1 \
	    || { tail -20 $(POWER_DIR)/power.log; rm -f $@; exit 1; }
	@grep -E "^power:" $(POWER_DIR)/power.log $(POWER_DIR)/power.time | sed 's/^[^:]*://'
	@grep -q "^power: [0-9]* instances" $(POWER_DIR)/power.log || { rm -f $@; exit 1; }

# ============================================================================
# Reports
# ============================================================================

POWER_COMPARE  := $(if $(SIGNOFF_REPORT),--signoff-report $(SIGNOFF_REPORT) --def $(POWER_DEF))

power-report: $(POWER_TABLE) flow/power_report.py
	$(TIMEOUT) 300 $(PYTHON_EXE) flow/power_report.py $(POWER_DIR) --saif $(POWER_ACTIVITY) $(POWER_COMPARE) \
	    | tee $(POWER_DIR)/power_report.txt; test $${PIPESTATUS[0]} -eq 0

gating-report: $(POWER_TABLE) flow/power_gating.py flow/power_report.py $(POWER_REASONS)
	$(TIMEOUT) 300 $(PYTHON_EXE) flow/power_gating.py $(POWER_DIR) $(POWER_REASONS) --saif $(POWER_ACTIVITY) \
	    | tee $(POWER_DIR)/gating_report.txt; test $${PIPESTATUS[0]} -eq 0

# ============================================================================
# Reports on bad inputs
# ============================================================================

# The report must fail on an activity file without the block's scope, on
# one that holds the scope but no net, on one whose clock never toggles, and
# on an instance table in which no cell belongs to u_csr. The bad files are
# timed on placement estimates, which leave the activity checks as they are.
POWER_FAULT    := $(POWER_DIR)/fault
POWER_REPORT   := $(TIMEOUT) 300 $(PYTHON_EXE) flow/power_report.py

power_fault_session = ODB=$(POWER_ODB) SAIF=$(POWER_FAULT)/$(1).saif OUT_DIR=$(POWER_FAULT)/$(1) PARASITICS=placement \
    $(TIMEOUT) 1200 $(PNR) -log $(POWER_FAULT)/$(1).log flow/power.tcl > /dev/null 2>&1

power-report-fault: $(POWER_TABLE) $(POWER_ACTIVITY) flow/power_report.py
	rm -rf $(POWER_FAULT) && mkdir -p $(POWER_FAULT)
	sed 's/^(INSTANCE dut$$/(INSTANCE elsewhere/' $(POWER_ACTIVITY) > $(POWER_FAULT)/scope.saif
	! cmp -s $(POWER_ACTIVITY) $(POWER_FAULT)/scope.saif
	! $(call power_fault_session,scope)
	grep -E "no instance rcu_tb/dut" $(POWER_FAULT)/scope.log
	test ! -f $(POWER_FAULT)/scope/instances.tsv
	awk '{ print } /^\(INSTANCE dut$$/ { print ")"; print ")"; print ")"; exit }' $(POWER_ACTIVITY) > $(POWER_FAULT)/empty.saif
	! grep -q "^(NET" $(POWER_FAULT)/empty.saif
	$(call power_fault_session,empty) || { tail -20 $(POWER_FAULT)/empty.log; exit 1; }
	! $(POWER_REPORT) $(POWER_FAULT)/empty --saif $(POWER_ACTIVITY) > $(POWER_FAULT)/empty_report.log 2>&1
	grep -E "FAIL, no activity: [0-9]+ of [0-9]+ pins annotated" $(POWER_FAULT)/empty_report.log
	awk '/^\(INSTANCE dut$$/ { inside = 1 } inside && /^\(clk / { sub(/\(TC [0-9]+\)/, "(TC 0)"); inside = 0 } { print }' \
	    $(POWER_ACTIVITY) > $(POWER_FAULT)/still.saif
	! cmp -s $(POWER_ACTIVITY) $(POWER_FAULT)/still.saif
	! $(POWER_REPORT) $(POWER_DIR) --saif $(POWER_FAULT)/still.saif > $(POWER_FAULT)/still.log 2>&1
	grep -E "FAIL, no activity: the clock clk does not toggle" $(POWER_FAULT)/still.log
	mkdir -p $(POWER_FAULT)/unit
	cp $(POWER_DIR)/summary.tsv $(POWER_FAULT)/unit/
	sed 's/\bu_csr\./x_csr./g' $(POWER_TABLE) > $(POWER_FAULT)/unit/instances.tsv
	sed 's/\bu_csr\./x_csr./g' $(POWER_DIR)/ports.tsv > $(POWER_FAULT)/unit/ports.tsv
	! $(POWER_REPORT) $(POWER_FAULT)/unit --saif $(POWER_ACTIVITY) > $(POWER_FAULT)/unit.log 2>&1
	grep -E "FAIL, units without cells: u_csr$$" $(POWER_FAULT)/unit.log
	@echo "power-report-fault: PASS, the report failed on every bad input"
