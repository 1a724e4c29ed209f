# ============================================================================
# views.mk                          Hand-off views of the routed block
# ============================================================================
# Included from the top Makefile after flow/flow.mk, whose final layout the
# views are written from.

VIEWS_SDC_DIR  := $(VIEWS_DIR)/timing_sdc
VIEWS_SDC      := $(VIEWS_SDC_DIR)/rcu_func.sdc
VIEWS_INPUTS   := $(FINAL_ODB) $(VIEWS_SDC) flow/views.tcl $(FLOW_COMMON) tools/tools.mk
STA            ?= sta
TCLSH          ?= tclsh

SLOW_LIB       := $(VIEWS_DIR)/rcu_slow_1p08V_125C.lib
FAST_LIB       := $(VIEWS_DIR)/rcu_fast_1p32V_m40C.lib
NOMINAL_SPEF   := $(VIEWS_DIR)/work/rcu_nominal.spef
PIN_ORDER      := $(VIEWS_DIR)/rcu_pin_order.txt

VIEW_FILES     := $(VIEWS_DIR)/rcu.gds $(VIEWS_DIR)/rcu.lef $(SLOW_LIB) $(FAST_LIB) $(VIEWS_DIR)/rcu.v \
                  $(VIEWS_DIR)/rcu_slow.spef $(VIEWS_DIR)/rcu_fast.spef \
                  $(VIEWS_DIR)/rcu_func.sdc $(VIEWS_DIR)/rcu_shift.sdc $(PIN_ORDER)

.PHONY: views views-check views-arcs views-compare views-compare-signoff views-compare-fault views-density \
        views-density-fault

views: views-check views-compare views-density

# ============================================================================
# Parasitics by corner
# ============================================================================

# The sign-off's slow and fast corners take the nominal rules' capacitance
# times these factors, with resistance nominal, so each corner's SPEF is the
# one nominal extraction scaled alike.
SLOW_CAP_SCALE := 1.12
FAST_CAP_SCALE := 0.88

$(NOMINAL_SPEF): $(FINAL_DEF) flow/views_extract.tcl tools/tools.mk
	mkdir -p $(dir $@)
	DEF=$(FINAL_DEF) SPEF=$@ MEMORIES="$(MEMORIES)" $(TIMEOUT) 1200 $(VIEW) -log $(VIEWS_DIR)/views_extract.log \
	    flow/views_extract.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS_DIR)/views_extract.log; exit 1; }
	@grep -E "^views:|$(EXTRACT_NOTES)" $(VIEWS_DIR)/views_extract.log

$(VIEWS_DIR)/rcu_slow.spef: $(NOMINAL_SPEF) flow/scale_spef.py
	$(TIMEOUT) 600 $(PYTHON_EXE) flow/scale_spef.py $< $@ $(SLOW_CAP_SCALE)

$(VIEWS_DIR)/rcu_fast.spef: $(NOMINAL_SPEF) flow/scale_spef.py
	$(TIMEOUT) 600 $(PYTHON_EXE) flow/scale_spef.py $< $@ $(FAST_CAP_SCALE)

# ============================================================================
# Timing views, one session a corner
# ============================================================================

# The views are timed from a copy of the functional constraints without the
# ports' driving cell, since the drivers are the top's to model.
$(VIEWS_SDC): constraints/rcu_func.sdc constraints/rcu_common.sdc
	mkdir -p $(VIEWS_SDC_DIR)
	cp constraints/rcu_func.sdc $(VIEWS_SDC_DIR)/rcu_func.sdc
	sed '/set_driving_cell/d' constraints/rcu_common.sdc > $(VIEWS_SDC_DIR)/rcu_common.sdc
	! grep -q set_driving_cell $(VIEWS_SDC_DIR)/rcu_common.sdc $(VIEWS_SDC_DIR)/rcu_func.sdc

define view_session
	CORNER=$(1) OUT_DIR=$(VIEWS_DIR) ODB=$(FINAL_ODB) SDC=$(VIEWS_SDC) SPEF=$(VIEWS_DIR)/rcu_$(1).spef $(TIMEOUT) 1200 \
	    $(PNR) -log $(VIEWS_DIR)/views_$(1).log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/views_$(1).log; exit 1; }
	@grep -E "^views:" $(VIEWS_DIR)/views_$(1).log
endef

$(SLOW_LIB) $(VIEWS_DIR)/rcu.lef &: $(VIEWS_INPUTS) $(VIEWS_DIR)/rcu_slow.spef
	$(call view_session,slow)

$(FAST_LIB) &: $(VIEWS_INPUTS) $(VIEWS_DIR)/rcu_fast.spef
	$(call view_session,fast)

# ============================================================================
# Constraints by mode
# ============================================================================

$(VIEWS_DIR)/rcu_%.sdc: constraints/rcu_%.sdc constraints/rcu_common.sdc $(FINAL_ODB) $(VIEWS_DIR)/rcu_slow.spef \
                        flow/views_sdc.tcl $(FLOW_COMMON)
	MODE=$* OUT_DIR=$(VIEWS_DIR) ODB=$(FINAL_ODB) SPEF=$(VIEWS_DIR)/rcu_slow.spef $(TIMEOUT) 600 \
	    $(PNR) -log $(VIEWS_DIR)/views_$*_sdc.log flow/views_sdc.tcl > /dev/null 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/views_$*_sdc.log; exit 1; }

# ============================================================================
# Netlist, GDS and pin order
# ============================================================================

$(VIEWS_DIR)/rcu.v: $(FINAL_NETLIST)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/rcu.gds: $(FINAL_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(PIN_ORDER): $(FINAL_ODB) flow/pin_order.tcl $(FLOW_COMMON)
	mkdir -p $(VIEWS_DIR)
	ODB=$(FINAL_ODB) PIN_ORDER=$@ $(TIMEOUT) 600 $(PNR) -log $(VIEWS_DIR)/pin_order.log flow/pin_order.tcl \
	    > /dev/null 2>&1 || { tail -20 $(VIEWS_DIR)/pin_order.log; exit 1; }
	@grep -E "^pin_order:" $(VIEWS_DIR)/pin_order.log

# ============================================================================
# Checks
# ============================================================================

views-check: $(VIEW_FILES)
	LEF=$(VIEWS_DIR)/rcu.lef DEF=$(FINAL_DEF) $(TIMEOUT) 600 $(VIEW) flow/check_lef.tcl \
	    > $(VIEWS_DIR)/check_lef.log 2>&1; status=$$?; grep -E "check_lef|Error" $(VIEWS_DIR)/check_lef.log; \
	    test $$status -eq 0 && grep -q "^check_lef: PASS" $(VIEWS_DIR)/check_lef.log
	SLOW_LIB=$(SLOW_LIB) FAST_LIB=$(FAST_LIB) WORK_DIR=$(VIEWS_DIR)/check \
	    $(TIMEOUT) 600 $(STA) -no_init -no_splash -exit flow/check_liberty.tcl \
	    > $(VIEWS_DIR)/check_liberty.log 2>&1; status=$$?; grep -E "check_liberty|Error" $(VIEWS_DIR)/check_liberty.log; \
	    test $$status -eq 0 && grep -q "^check_liberty: PASS" $(VIEWS_DIR)/check_liberty.log
	$(TIMEOUT) 60 $(TCLSH) flow/check_pin_order.tcl $(PIN_ORDER)

# ============================================================================
# Port arcs of the timing views against the routed block
# ============================================================================

# Each corner's model is timed in a top of its own, as a top would time it,
# and the routed block flat with the sign-off's functional constraints and
# the SPEF that the model was written from. Both print every stream port's
# setup, hold and clock-to-output at the clk pin.
ARCS_DIR       := $(VIEWS_DIR)/arcs
ARCS_TABLE     := $(ARCS_DIR)/compare.rst
ARCS_SCRIPTS   := flow/views_arcs.tcl flow/port_arcs.tcl
BLOCK_SCRIPTS  := flow/views_block_arcs.tcl flow/port_arcs.tcl $(SDC_FILES) $(FLOW_COMMON)
SLOW_CELL_LIB  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_CELL_LIB  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Model and block read the same SPEF, so only the model's abstraction sets
# them apart, which moved no arc of run r10 by more than 4 ps. A tolerance
# of 10 ps leaves room for another layout and still finds a model of the
# wrong corner or with a table off by a buffer's delay.
ARCS_TOLERANCE := 0.010

# The arc lines are taken from a session's log only when it ends with its
# count line, so that a failed session leaves no arc file behind.
define model_arcs
	mkdir -p $(ARCS_DIR)
	CORNER=$(1) LIB=$(2) CELL_LIB=$(3) WORK_DIR=$(ARCS_DIR) $(TIMEOUT) 600 $(STA) -no_init -no_splash -exit \
	    flow/views_arcs.tcl > $(ARCS_DIR)/model_$(1).log 2>&1 || { tail -20 $(ARCS_DIR)/model_$(1).log; exit 1; }
	grep -q "^port_arcs:" $(ARCS_DIR)/model_$(1).log || { tail -20 $(ARCS_DIR)/model_$(1).log; exit 1; }
	grep -E "^port_arcs?:" $(ARCS_DIR)/model_$(1).log > $@
endef

define block_arcs
	mkdir -p $(dir $@)
	CORNER=$(1) ODB=$(FINAL_ODB) SPEF=$(2) $(TIMEOUT) 1200 \
	    $(PNR) -log $(@:.arcs=.log) flow/views_block_arcs.tcl > /dev/null 2>&1 \
	    || { tail -20 $(@:.arcs=.log); exit 1; }
	grep -q "^port_arcs:" $(@:.arcs=.log) || { tail -20 $(@:.arcs=.log); exit 1; }
	grep -E "^port_arcs?:" $(@:.arcs=.log) > $@
endef

$(ARCS_DIR)/model_slow.arcs: $(SLOW_LIB) $(ARCS_SCRIPTS)
	$(call model_arcs,slow,$(SLOW_LIB),$(SLOW_CELL_LIB))

$(ARCS_DIR)/model_fast.arcs: $(FAST_LIB) $(ARCS_SCRIPTS)
	$(call model_arcs,fast,$(FAST_LIB),$(FAST_CELL_LIB))

$(ARCS_DIR)/block_%.arcs: $(FINAL_ODB) $(VIEWS_DIR)/rcu_%.spef $(BLOCK_SCRIPTS)
	$(call block_arcs,$*,$(VIEWS_DIR)/rcu_$*.spef)

ARCS_FILES     := $(foreach corner,slow fast,$(ARCS_DIR)/model_$(corner).arcs $(ARCS_DIR)/block_$(corner).arcs)

views-arcs: $(ARCS_FILES)

views-compare: $(ARCS_FILES) flow/compare_arcs.py
	$(TIMEOUT) 60 $(PYTHON_EXE) flow/compare_arcs.py $(ARCS_TOLERANCE) $(ARCS_TABLE) \
	    slow $(ARCS_DIR)/model_slow.arcs $(ARCS_DIR)/block_slow.arcs \
	    fast $(ARCS_DIR)/model_fast.arcs $(ARCS_DIR)/block_fast.arcs

# The models are compared again with the routed block on the sign-off's own
# extraction, taken from a sign-off run of the same layout, such as
# make views-compare-signoff SIGNOFF_DIR=build/signoff/rcu/full, which make
# signoff runs after its sign-off run. Both extractions come from OpenROAD
# with the same rules, so only the views' abstraction and the sign-off's
# timer set them apart (3.8 ps at most on runs r19 and r20). The router's
# own extraction had moved arcs by up to 25 ps against this, and the limit
# of 20 ps still finds a model written from it.
SIGNOFF_ARCS   := $(ARCS_DIR)/signoff
SIGNOFF_LIMIT  := 0.020
CORNER_slow    := slow_1p08V_125C
CORNER_fast    := fast_1p32V_m40C

$(SIGNOFF_ARCS)/block_%.arcs: $(FINAL_ODB) $(BLOCK_SCRIPTS) FORCE
	grep -q "$$(sha256sum < $(FINAL_DEF) | cut -d ' ' -f 1)" $(SIGNOFF_DIR)/report.json \
	    || { echo "views.mk: $(SIGNOFF_DIR) is not a sign-off run of $(FINAL_DEF)"; exit 1; }
	$(call block_arcs,$*,$(SIGNOFF_DIR)/parasitics/$(CORNER_$*).spef)

views-compare-signoff: $(ARCS_DIR)/model_slow.arcs $(ARCS_DIR)/model_fast.arcs \
                       $(SIGNOFF_ARCS)/block_slow.arcs $(SIGNOFF_ARCS)/block_fast.arcs flow/compare_arcs.py
	$(TIMEOUT) 60 $(PYTHON_EXE) flow/compare_arcs.py $(SIGNOFF_LIMIT) $(SIGNOFF_ARCS)/compare.rst \
	    slow $(ARCS_DIR)/model_slow.arcs $(SIGNOFF_ARCS)/block_slow.arcs \
	    fast $(ARCS_DIR)/model_fast.arcs $(SIGNOFF_ARCS)/block_fast.arcs

# ============================================================================
# Comparison on bad inputs
# ============================================================================

# The comparison must fail, and name the arcs, on a slow model with two
# ports' arcs shifted by 30 ps, on the slow model timed as the fast one, and
# on arc files without their count line, without one arc or port, or with a
# value that can't be read.
FAULT_DIR      := $(ARCS_DIR)/fault
FAULT_SHIFT    := 0.030
FAULT_PINS     := 'in_data[7]' out_valid
COMPARE_ARCS   := $(TIMEOUT) 60 $(PYTHON_EXE) flow/compare_arcs.py $(ARCS_TOLERANCE) $(FAULT_DIR)/compare.rst

views-compare-fault: $(ARCS_FILES) $(SLOW_LIB) flow/compare_arcs.py flow/shift_liberty.py $(ARCS_SCRIPTS)
	rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	$(TIMEOUT) 60 $(PYTHON_EXE) flow/shift_liberty.py $(SLOW_LIB) $(FAULT_DIR)/shifted.lib $(FAULT_SHIFT) $(FAULT_PINS)
	CORNER=slow LIB=$(FAULT_DIR)/shifted.lib CELL_LIB=$(SLOW_CELL_LIB) WORK_DIR=$(FAULT_DIR) $(TIMEOUT) 600 $(STA) \
	    -no_init -no_splash -exit flow/views_arcs.tcl 2>&1 | grep -E "^port_arcs?:" > $(FAULT_DIR)/shifted.arcs
	! $(COMPARE_ARCS) slow $(FAULT_DIR)/shifted.arcs $(ARCS_DIR)/block_slow.arcs > $(FAULT_DIR)/shifted.log 2>&1
	grep -E "beyond|FAIL" $(FAULT_DIR)/shifted.log
	test $$(grep -c "beyond" $(FAULT_DIR)/shifted.log) -eq 4
	for arc in "setup in_data\[7\]" "hold in_data\[7\]" "output_max out_valid" "output_min out_valid"; do \
	    grep -q "beyond .* slow $$arc:" $(FAULT_DIR)/shifted.log || exit 1; \
	done
	CORNER=fast LIB=$(SLOW_LIB) CELL_LIB=$(FAST_CELL_LIB) WORK_DIR=$(FAULT_DIR) $(TIMEOUT) 600 $(STA) \
	    -no_init -no_splash -exit flow/views_arcs.tcl 2>&1 | grep -E "^port_arcs?:" > $(FAULT_DIR)/slow_as_fast.arcs
	! $(COMPARE_ARCS) fast $(FAULT_DIR)/slow_as_fast.arcs $(ARCS_DIR)/block_fast.arcs > $(FAULT_DIR)/slow_as_fast.log 2>&1
	grep -E "FAIL" $(FAULT_DIR)/slow_as_fast.log
	grep -q "beyond .* fast output_max out_valid:" $(FAULT_DIR)/slow_as_fast.log
	grep -v "^port_arcs:" $(ARCS_DIR)/model_slow.arcs > $(FAULT_DIR)/no_count.arcs
	! $(COMPARE_ARCS) slow $(FAULT_DIR)/no_count.arcs $(ARCS_DIR)/block_slow.arcs > $(FAULT_DIR)/no_count.log 2>&1
	grep -E "FAIL, .*0 count lines" $(FAULT_DIR)/no_count.log
	sed '/ hold .*in_data\[7\] /d' $(ARCS_DIR)/model_slow.arcs > $(FAULT_DIR)/no_arc.arcs
	! $(COMPARE_ARCS) slow $(FAULT_DIR)/no_arc.arcs $(ARCS_DIR)/block_slow.arcs > $(FAULT_DIR)/no_arc.log 2>&1
	grep -E "FAIL, .*in_data\[7\] has the arcs setup" $(FAULT_DIR)/no_arc.log
	awk '/ in_data\[7\] /{ next } /^port_arcs:/{ $$4 = $$4 - 1 } { print }' $(ARCS_DIR)/model_slow.arcs > $(FAULT_DIR)/no_port.arcs
	! $(COMPARE_ARCS) slow $(FAULT_DIR)/no_port.arcs $(ARCS_DIR)/block_slow.arcs > $(FAULT_DIR)/no_port.log 2>&1
	grep -E "alone|FAIL" $(FAULT_DIR)/no_port.log
	grep -q "in_data\[7\] is timed in the block alone" $(FAULT_DIR)/no_port.log
	sed '/ setup .*in_data\[7\] /s/ -\?[0-9.]*$$/ nan/' $(ARCS_DIR)/model_slow.arcs > $(FAULT_DIR)/unread.arcs
	! $(COMPARE_ARCS) slow $(FAULT_DIR)/unread.arcs $(ARCS_DIR)/block_slow.arcs > $(FAULT_DIR)/unread.log 2>&1
	grep -E "FAIL, .*unparsed line" $(FAULT_DIR)/unread.log
	@echo "views-compare-fault: PASS, the comparison failed on every bad input"

# ============================================================================
# Densities of the filled GDS
# ============================================================================

# Each layer's density over the block and over the windows of the kit's
# density deck, against the deck's limits
DENSITY_DIR    := $(VIEWS_DIR)/density
DENSITY        := THREADS=$(THREADS) $(TIMEOUT) 900 $(PYTHON_EXE) flow/density_gds.py

views-density: $(VIEWS_DIR)/rcu.gds flow/density_gds.py
	mkdir -p $(DENSITY_DIR)
	$(DENSITY) $(VIEWS_DIR)/rcu.gds $(DENSITY_DIR)/density.rst > $(DENSITY_DIR)/density.log 2>&1; status=$$?; \
	    grep -E "^density_gds:" $(DENSITY_DIR)/density.log; \
	    test $$status -eq 0 && grep -q "^density_gds: PASS" $(DENSITY_DIR)/density.log

# The measurement must fail on the GDS with Metal3 taken out, drawn shapes
# and fill, with the Metal2 fill taken out, which leaves Metal2 under its
# global minimum, and with the TopMetal1 straps copied onto TopMetal2.
DENSITY_FAULT_DIR := $(DENSITY_DIR)/fault

views-density-fault: $(VIEWS_DIR)/rcu.gds flow/density_gds.py flow/strip_gds.py
	rm -rf $(DENSITY_FAULT_DIR) && mkdir -p $(DENSITY_FAULT_DIR)
	$(TIMEOUT) 600 $(PYTHON_EXE) flow/strip_gds.py $(VIEWS_DIR)/rcu.gds $(DENSITY_FAULT_DIR)/no_metal3.gds 30/0 30/22
	! $(DENSITY) $(DENSITY_FAULT_DIR)/no_metal3.gds $(DENSITY_FAULT_DIR)/no_metal3.rst > $(DENSITY_FAULT_DIR)/no_metal3.log 2>&1
	grep -E "miss|FAIL" $(DENSITY_FAULT_DIR)/no_metal3.log
	grep -q "^density_gds: miss: Metal3 has no shapes" $(DENSITY_FAULT_DIR)/no_metal3.log
	$(TIMEOUT) 600 $(PYTHON_EXE) flow/strip_gds.py $(VIEWS_DIR)/rcu.gds $(DENSITY_FAULT_DIR)/thin_metal2.gds 10/22
	! $(DENSITY) $(DENSITY_FAULT_DIR)/thin_metal2.gds $(DENSITY_FAULT_DIR)/thin_metal2.rst > $(DENSITY_FAULT_DIR)/thin_metal2.log 2>&1
	grep -E "miss|FAIL" $(DENSITY_FAULT_DIR)/thin_metal2.log
	grep -q "^density_gds: miss: Metal2 global density .*, rule M2.j at least 35.00%" $(DENSITY_FAULT_DIR)/thin_metal2.log
	$(TIMEOUT) 600 $(PYTHON_EXE) flow/strip_gds.py $(VIEWS_DIR)/rcu.gds $(DENSITY_FAULT_DIR)/top_metal2.gds 126/0=134/0
	! $(DENSITY) $(DENSITY_FAULT_DIR)/top_metal2.gds $(DENSITY_FAULT_DIR)/top_metal2.rst > $(DENSITY_FAULT_DIR)/top_metal2.log 2>&1
	grep -E "miss|FAIL" $(DENSITY_FAULT_DIR)/top_metal2.log
	grep -q "^density_gds: miss: TopMetal2 holds shapes" $(DENSITY_FAULT_DIR)/top_metal2.log
	rm -f $(DENSITY_FAULT_DIR)/*.gds
	@echo "views-density-fault: PASS, the measurement failed on every bad input"
