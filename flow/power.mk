# ============================================================================
# power.mk                          Workload power and clock-gating reports
# ============================================================================
# Included from the top Makefile after flow/flow.mk. The reports read a saved
# stage of BUILD_DIR, such as make power-report POWER_STAGE=5_global_route,
# and write into POWER_DIR alone, so BUILD_DIR may be another build's folder.
# No file of BUILD_DIR is a prerequisite here: the stamps read them, so that
# a report never starts the layout rules of flow/flow.mk on that folder.
# BENCH_DIR names the checkout whose testbench and cases run the workload,
# so that a layout of another commit can run its own commit's bench.

POWER_STAGE    ?= 6_final
POWER_DIR      ?= build/power/$(notdir $(BUILD_DIR))/$(POWER_STAGE)
SIGNOFF_REPORT ?=
POWER_THREADS  ?= 4
BENCH_DIR      ?= .
# Units that an older commit's layout does not have, such as the self-test's
# for a layout of release 1.2: POWER_ABSENT=u_mbist,u_mbist_a,...
POWER_ABSENT   ?=

POWER_ODB      := $(BUILD_DIR)/$(POWER_STAGE).odb
POWER_ACTIVITY := $(POWER_DIR)/activity/activity.saif
POWER_PINS     := $(POWER_DIR)/activity.tsv
POWER_TABLE    := $(POWER_DIR)/instances.tsv
POWER_SCRIPTS  := flow/power.tcl flow/extraction.tcl flow/settings.tcl $(SDC_FILES) tools/tools.mk
POWER_REASONS  := flow/power_free_running.tsv
POWER_VIEW     := $(subst -threads $(THREADS) ,-threads $(POWER_THREADS) ,$(VIEW))
BENCH_FILES    := $(addprefix $(BENCH_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DIR)/$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null))
ACTIVITY_FILES := tools/sim_activity.sh tests/scan/sg13g2_slgcp_1.v $(BENCH_DIR)/$(DESIGN_JSON) $(BENCH_FILES) \
                  $(BENCH_DIR)/tests/cases/workload.stim.hex $(BENCH_DIR)/tests/cases/workload.expect.hex

# The stage's own netlist and DEF where the flow wrote them, else ones
# written from its database
ifneq ($(wildcard $(BUILD_DIR)/$(POWER_STAGE).v),)
POWER_NETLIST  := $(BUILD_DIR)/$(POWER_STAGE).v
NETLIST_RULE   :=
else
POWER_NETLIST  := $(POWER_DIR)/netlist.v
NETLIST_RULE   := $(POWER_NETLIST)
endif
ifneq ($(wildcard $(BUILD_DIR)/$(POWER_STAGE).def),)
POWER_DEF      := $(BUILD_DIR)/$(POWER_STAGE).def
DEF_RULE       :=
else
POWER_DEF      := $(POWER_DIR)/$(POWER_STAGE).def
DEF_RULE       := $(POWER_DEF)
endif

.PHONY: power-report gating-report power-activity power-report-fault power-compare-fault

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

$(POWER_DIR)/power.stamp: $(POWER_PERIOD) $(POWER_PINS) $(DEF_RULE) FORCE
	@$(STAMP) $@ $(POWER_PERIOD) $(POWER_DEF) $(POWER_PINS) $(POWER_SCRIPTS)

# ============================================================================
# Netlist and activity
# ============================================================================

$(POWER_DIR)/netlist.v: $(POWER_DIR)/netlist.stamp
	ODB=$(POWER_ODB) NETLIST=$@ $(TIMEOUT) 600 $(PNR) -log $(POWER_DIR)/netlist.log flow/power_netlist.tcl \
	    > /dev/null 2>&1 || { tail -20 $(POWER_DIR)/netlist.log; exit 1; }

$(POWER_DIR)/$(POWER_STAGE).def: $(POWER_DIR)/netlist.stamp
	ODB=$(POWER_ODB) DEF=$@ $(TIMEOUT) 600 $(PNR) -log $(POWER_DIR)/def.log flow/power_netlist.tcl \
	    > /dev/null 2>&1 || { tail -20 $(POWER_DIR)/def.log; exit 1; }

power-activity: $(POWER_ACTIVITY)

$(POWER_ACTIVITY): $(POWER_DIR)/activity.stamp
	BENCH_DIR=$(BENCH_DIR) DESIGN_JSON=$(DESIGN_JSON) bash tools/sim_activity.sh $(POWER_NETLIST) $(POWER_DIR)/activity $(FUNC_PERIOD) $(POWER_THREADS)

$(POWER_PINS): $(POWER_ACTIVITY) flow/saif_activity.py
	rm -f $@
	$(TIMEOUT) 300 $(PYTHON_EXE) flow/saif_activity.py $(POWER_ACTIVITY) $@.new && mv $@.new $@

# ============================================================================
# Power of each instance
# ============================================================================

# The instance table is written only by a session that ends with its count
# line, so a failed session leaves none behind.
$(POWER_TABLE): $(POWER_DIR)/power.stamp
	rm -f $@
	DEF=$(POWER_DEF) ACTIVITY=$(POWER_PINS) OUT_DIR=$(POWER_DIR) \
	    /usr/bin/time -f "power: extraction, timing and power took %e s, peak memory %M kB" \
	    $(TIMEOUT) 1200 $(POWER_VIEW) -log $(POWER_DIR)/power.log flow/power.tcl > $(POWER_DIR)/power.time 2>&1 \
	    || { tail -20 $(POWER_DIR)/power.log; rm -f $@; exit 1; }
	@grep -hE "^power:" $(POWER_DIR)/power.log; grep -h "took" $(POWER_DIR)/power.time
	@grep -q "^power: [0-9]* instances" $(POWER_DIR)/power.log || { rm -f $@; exit 1; }

# ============================================================================
# Reports
# ============================================================================

POWER_COMPARE  := $(if $(SIGNOFF_REPORT),--signoff-report $(SIGNOFF_REPORT) --def $(POWER_DEF))

power-report: $(POWER_TABLE) flow/power_report.py flow/power_compare.py
	$(TIMEOUT) 300 $(PYTHON_EXE) flow/power_report.py $(POWER_DIR) --saif $(POWER_ACTIVITY) $(POWER_COMPARE) \
	    $(if $(POWER_ABSENT),--absent $(POWER_ABSENT)) \
	    | tee $(POWER_DIR)/power_report.txt; test $${PIPESTATUS[0]} -eq 0

gating-report: $(POWER_TABLE) flow/power_gating.py flow/power_report.py $(POWER_REASONS)
	$(TIMEOUT) 300 $(PYTHON_EXE) flow/power_gating.py $(POWER_DIR) $(POWER_REASONS) --saif $(POWER_ACTIVITY) \
	    | tee $(POWER_DIR)/gating_report.txt; test $${PIPESTATUS[0]} -eq 0

# ============================================================================
# Reports on bad inputs
# ============================================================================

# The report must fail on an activity file without the block's scope, on
# one with a line it cannot read, on one that holds the scope but no net,
# on one whose clock never toggles, on an instance table in which no cell
# belongs to u_csr, and on a session that reads the kit's memory views, in
# which the engine keeps no activity on the memory outputs. The sessions
# run on placement estimates, which leave the activity checks as they are.
POWER_FAULT    := $(POWER_DIR)/fault
POWER_REPORT   := $(TIMEOUT) 300 $(PYTHON_EXE) flow/power_report.py
SAIF_TABLE     := $(TIMEOUT) 300 $(PYTHON_EXE) flow/saif_activity.py

power_fault_session = DEF=$(POWER_DEF) ACTIVITY=$(2) OUT_DIR=$(POWER_FAULT)/$(1) PARASITICS=placement $(3) \
    $(TIMEOUT) 1200 $(POWER_VIEW) -log $(POWER_FAULT)/$(1).log flow/power.tcl > /dev/null 2>&1

power-report-fault: $(POWER_TABLE) $(POWER_ACTIVITY) flow/power_report.py flow/saif_activity.py
	rm -rf $(POWER_FAULT) && mkdir -p $(POWER_FAULT)
	sed 's/^(INSTANCE dut$$/(INSTANCE elsewhere/' $(POWER_ACTIVITY) > $(POWER_FAULT)/scope.saif
	! cmp -s $(POWER_ACTIVITY) $(POWER_FAULT)/scope.saif
	! $(SAIF_TABLE) $(POWER_FAULT)/scope.saif $(POWER_FAULT)/scope.tsv > $(POWER_FAULT)/scope.log 2>&1
	grep -E "FAIL, no instance rcu_tb/dut in" $(POWER_FAULT)/scope.log
	awk '!done && /^\(clk / { sub(/\(TC /, "(TC x"); done = 1 } { print }' $(POWER_ACTIVITY) > $(POWER_FAULT)/garbled.saif
	! cmp -s $(POWER_ACTIVITY) $(POWER_FAULT)/garbled.saif
	! $(SAIF_TABLE) $(POWER_FAULT)/garbled.saif $(POWER_FAULT)/garbled.tsv > $(POWER_FAULT)/garbled.log 2>&1
	grep -E "FAIL, unparsed line in .*garbled.saif, line [0-9]+: \(clk " $(POWER_FAULT)/garbled.log
	awk '{ print } /^\(INSTANCE dut$$/ { print ")"; print ")"; print ")"; exit }' $(POWER_ACTIVITY) > $(POWER_FAULT)/empty.saif
	! grep -q "^(NET" $(POWER_FAULT)/empty.saif
	$(SAIF_TABLE) $(POWER_FAULT)/empty.saif $(POWER_FAULT)/empty.tsv
	$(call power_fault_session,empty,$(POWER_FAULT)/empty.tsv) || { tail -20 $(POWER_FAULT)/empty.log; exit 1; }
	! $(POWER_REPORT) $(POWER_FAULT)/empty --saif $(POWER_ACTIVITY) > $(POWER_FAULT)/empty_report.log 2>&1
	grep -E "FAIL, no activity: 0 of [0-9]+ pins annotated" $(POWER_FAULT)/empty_report.log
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
	! $(POWER_REPORT) $(POWER_DIR) --saif $(POWER_ACTIVITY) --absent u_csr > $(POWER_FAULT)/absent.log 2>&1
	grep -E "FAIL, unit u_csr is given as absent but holds [0-9]+ cells" $(POWER_FAULT)/absent.log
	$(call power_fault_session,kit,$(POWER_PINS),MEMORY_LIBERTY=kit) || { tail -20 $(POWER_FAULT)/kit.log; exit 1; }
	grep -E "^power: [1-9][0-9]* annotated pins keep another activity" $(POWER_FAULT)/kit.log
	! $(POWER_REPORT) $(POWER_FAULT)/kit --saif $(POWER_ACTIVITY) > $(POWER_FAULT)/kit_report.log 2>&1
	grep -E "FAIL, the power engine took another activity than the file's on [0-9]+ annotated pins" $(POWER_FAULT)/kit_report.log
	grep -m 1 "/A_DOUT\[" $(POWER_FAULT)/kit/dropped.txt
	@echo "power-report-fault: PASS, the report failed on every bad input"

# The comparison must fail on a sign-off report whose power lies 5 % above
# this report's, on one of another layout, and on a sign-off instance table
# with a line it cannot read. Each bad report lies in its own folder, with
# the instance table beside it where the comparison looks for it.
COMPARE_FAULT  := $(POWER_DIR)/compare_fault
SIGNOFF_TABLE   = $(dir $(SIGNOFF_REPORT))power/instances.tsv

power-compare-fault: $(POWER_TABLE) $(POWER_ACTIVITY) flow/power_report.py flow/power_compare.py
	@test -n "$(SIGNOFF_REPORT)" || { echo "power-compare-fault: FAIL, SIGNOFF_REPORT names no sign-off report"; exit 1; }
	@test -f $(SIGNOFF_TABLE) || { echo "power-compare-fault: FAIL, no $(SIGNOFF_TABLE)"; exit 1; }
	rm -rf $(COMPARE_FAULT) && mkdir -p $(COMPARE_FAULT)/figure/power $(COMPARE_FAULT)/layout $(COMPARE_FAULT)/table/power
	$(POWER_REPORT) $(POWER_DIR) --saif $(POWER_ACTIVITY) > $(COMPARE_FAULT)/total.log
	ln -s $(abspath $(SIGNOFF_TABLE)) $(COMPARE_FAULT)/figure/power/instances.tsv
	$(PYTHON_EXE) -c 'import json, re, sys; total = float(re.search(r"^power: total ([0-9.]+) mW", open(sys.argv[2]).read(), re.M).group(1)); \
	    report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] = 1.05 * total; \
	    json.dump(report, open(sys.argv[3], "w"))' $(SIGNOFF_REPORT) $(COMPARE_FAULT)/total.log $(COMPARE_FAULT)/figure/report.json
	! $(POWER_REPORT) $(POWER_DIR) --saif $(POWER_ACTIVITY) --signoff-report $(COMPARE_FAULT)/figure/report.json \
	    --def $(POWER_DEF) > $(COMPARE_FAULT)/figure.log 2>&1
	grep -E "FAIL, -4\.[0-9]+ % from the sign-off's power, more than 2.0 %" $(COMPARE_FAULT)/figure.log
	$(PYTHON_EXE) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["inputs"] = {name: "0" * 64 for name in report["inputs"]}; \
	    json.dump(report, open(sys.argv[2], "w"))' $(SIGNOFF_REPORT) $(COMPARE_FAULT)/layout/report.json
	! $(POWER_REPORT) $(POWER_DIR) --saif $(POWER_ACTIVITY) --signoff-report $(COMPARE_FAULT)/layout/report.json \
	    --def $(POWER_DEF) > $(COMPARE_FAULT)/layout.log 2>&1
	grep -E "FAIL, .*report.json is not a sign-off run of" $(COMPARE_FAULT)/layout.log
	cp $(SIGNOFF_REPORT) $(COMPARE_FAULT)/table/report.json
	awk -F '\t' 'NR == 2 { $$3 = "x" $$3 } { print }' OFS='\t' $(SIGNOFF_TABLE) > $(COMPARE_FAULT)/table/power/instances.tsv
	! $(POWER_REPORT) $(POWER_DIR) --saif $(POWER_ACTIVITY) --signoff-report $(COMPARE_FAULT)/table/report.json \
	    --def $(POWER_DEF) > $(COMPARE_FAULT)/table.log 2>&1
	grep -E "FAIL, unparsed line 2 of .*table/power/instances.tsv" $(COMPARE_FAULT)/table.log
	@echo "power-compare-fault: PASS, the comparison failed on every bad input"
