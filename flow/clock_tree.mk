# ============================================================================
# clock_tree.mk                     Clock tree report and picture by level
# ============================================================================
# Included from the top Makefile after flow/power.mk. The targets read a
# saved stage of BUILD_DIR and write into CLOCK_DIR alone, so BUILD_DIR may
# be another build's folder, such as
# make clock-tree-report BUILD_DIR=build/rcu_160 STAGE=6_final CLOCK_DIR=build/clock_tree/rcu_160
# No file of BUILD_DIR or of the power table is a prerequisite, so that no
# layout or power rule ever runs on them from here.

CLOCK_STAGE    ?= $(if $(STAGE),$(STAGE),6_final)
CLOCK_DIR      ?= build/clock_tree/$(notdir $(BUILD_DIR))
CLOCK_ODB      := $(BUILD_DIR)/$(CLOCK_STAGE).odb
CLOCK_STEM     := $(CLOCK_DIR)/$(CLOCK_STAGE)_clock_tree
CLOCK_FAULT    := $(CLOCK_DIR)/fault

# power.mk gives POWER_TABLE its own default, which is read here only when
# set on the command line.
CLOCK_POWER    := $(if $(filter command line,$(origin POWER_TABLE)),$(POWER_TABLE))

.PHONY: clock-tree-report clock-tree-picture clock-tree-compare clock-tree-report-fault

# ============================================================================
# Report
# ============================================================================

define clock_tree_run
	ODB=$(1) OUT=$(2) POWER_TABLE=$(3) $(TIMEOUT) 300 $(PNR) flow/report_clock_tree.tcl > $(2).log 2>&1
endef

clock-tree-report:
	@test -f $(CLOCK_ODB) || { echo "clock_tree.mk: no $(CLOCK_ODB)"; exit 1; }
	@mkdir -p $(CLOCK_DIR)
	$(call clock_tree_run,$(CLOCK_ODB),$(CLOCK_STEM),$(CLOCK_POWER)); status=$$?; \
	    grep -E "^clock tree: (FAIL|[0-9]+ failed)|^Error" $(CLOCK_STEM).log; \
	    test $$status -eq 0 || { tail -3 $(CLOCK_STEM).log; exit 1; }
	@cat $(CLOCK_STEM).txt

# ============================================================================
# Picture
# ============================================================================

clock-tree-picture: clock-tree-report
	$(TIMEOUT) 300 $(PYTHON_EXE) flow/clock_tree_picture.py $(CLOCK_STEM)_shapes.tsv $(CLOCK_STEM).png \
	    "$(CLOCK_ODB)"

# ============================================================================
# Comparison
# ============================================================================

# Two reports level by level, each named by its stem, such as
# make clock-tree-compare BEFORE=build/clock_tree/r12/6_final_clock_tree AFTER=build/clock_tree/rcu_160/6_final_clock_tree
COMPARE_OUT    ?= $(AFTER)_compare.txt

clock-tree-compare:
	@test -n "$(BEFORE)" -a -n "$(AFTER)" || { echo "clock_tree.mk: BEFORE and AFTER must name two reports' stems"; exit 1; }
	$(TIMEOUT) 120 $(PYTHON_EXE) flow/compare_clock_trees.py $(BEFORE) $(AFTER) $(COMPARE_OUT)

# ============================================================================
# Bad inputs
# ============================================================================

# Three bad inputs, each of which must fail with its own message: a copy of
# the stage in which the buffer ahead of the first register by name has its
# input cut, a copy of the power table without the root buffer, and a clock
# port that the stage lacks. Without POWER_TABLE the table is made from the
# stage, every instance at no power.
CLOCK_FAULT_TABLE := $(if $(CLOCK_POWER),$(CLOCK_POWER),$(CLOCK_FAULT)/made.tsv)

clock-tree-report-fault:
	@test -f $(CLOCK_ODB) || { echo "clock_tree.mk: no $(CLOCK_ODB)"; exit 1; }
	rm -rf $(CLOCK_FAULT) && mkdir -p $(CLOCK_FAULT)
	ODB=$(CLOCK_ODB) FAULT_ODB=$(CLOCK_FAULT)/cut.odb TABLE=$(CLOCK_FAULT)/made.tsv \
	    $(TIMEOUT) 300 $(PNR) flow/clock_tree_fault.tcl > $(CLOCK_FAULT)/make_cut.log 2>&1 \
	    || { tail -3 $(CLOCK_FAULT)/make_cut.log; exit 1; }
	@grep -E "^clock tree fault:" $(CLOCK_FAULT)/make_cut.log
	! $(call clock_tree_run,$(CLOCK_FAULT)/cut.odb,$(CLOCK_FAULT)/cut,)
	rm -f $(CLOCK_FAULT)/cut.odb
	grep -E "^clock tree: FAIL [0-9]+ sinks not traced: the clock input of $$(sed -n 's/^clock tree fault: cut //p' $(CLOCK_FAULT)/make_cut.log) " \
	    $(CLOCK_FAULT)/cut.log
	awk -F '\t' 'NR == 1 || $$1 != "clkbuf_0_clk"' $(CLOCK_FAULT_TABLE) > $(CLOCK_FAULT)/short.tsv
	! $(call clock_tree_run,$(CLOCK_ODB),$(CLOCK_FAULT)/short,$(CLOCK_FAULT)/short.tsv)
	grep -E "^clock tree: FAIL power table .* lacks 1 of the [0-9]+ tree cells \(first clkbuf_0_clk\)" $(CLOCK_FAULT)/short.log
	! CLOCK_PORT=clk_missing $(call clock_tree_run,$(CLOCK_ODB),$(CLOCK_FAULT)/port,)
	grep -E "^clock tree: FAIL no clock port clk_missing" $(CLOCK_FAULT)/port.log
	@echo "clock-tree-report-fault: PASS, the report failed on the cut buffer, the short table and the missing port"
