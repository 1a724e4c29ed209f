# ============================================================================
# flow.mk                           Layout rules from synthesis to GDS
# ============================================================================
# Included from the top Makefile, which runs from the project's root. Each
# stage depends on a stamp of its inputs' content (flow/stamp.sh), so a stage
# is redone when an input changes and never for a new date alone.

include tools/tools.mk

BUILD_DIR      ?= build/rcu
DESIGN_JSON    ?= design.json
STAMP          := flow/stamp.sh
TIMEOUT        := timeout
PYTHON_EXE     ?= python3

RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
# Defines and memory macros of the design description, which synthesis and
# the equivalence check read from the environment. The released description
# has no defines.
RTL_DEFINES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines", [])))' 2>/dev/null)
RTL_MACROS     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))' 2>/dev/null)
RTL_ENV        := RTL_DEFINES="$(RTL_DEFINES)" RTL_MACROS="$(RTL_MACROS)" RTL_KEEP_MODULES="$(KEEP_MODULES)"
SDC_FILES      := constraints/rcu_func.sdc constraints/rcu_shift.sdc constraints/rcu_common.sdc

SYNTH_DIR      := $(SOURCE_DIR)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/rcu.v
FLOORPLAN_ODB  := $(BUILD_DIR)/2_floorplan.odb
PLACE_ODB      := $(BUILD_DIR)/3_place.odb
PLACE_DEF      := $(BUILD_DIR)/3_place.def
PLACE_NETLIST  := $(BUILD_DIR)/3_place.v
CTS_ODB        := $(BUILD_DIR)/4_cts.odb
GROUTE_ODB     := $(BUILD_DIR)/5_global_route.odb
ROUTE_ODB      := $(BUILD_DIR)/6_2_fill.odb
FINAL_ODB      := $(BUILD_DIR)/6_final.odb
FINAL_DEF      := $(BUILD_DIR)/6_final.def
FINAL_NETLIST  := $(BUILD_DIR)/6_final.v
FINAL_GDS      := $(BUILD_DIR)/6_final.gds
FINAL_PICTURE  := $(BUILD_DIR)/6_final.png
PORT_VCD       := $(SOURCE_DIR)/ports.vcd

FLOW_COMMON    := flow/settings.tcl flow/common.tcl tools/layout_hooks.tcl $(OUTLINE_TCL)
FLOORPLAN_TCL  := flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/power_grid.tcl
PORTS_FILES    := tools/sim_ports.sh flow/rcu_port_dump.sv tests/scan/sg13g2_slgcp_1.v $(RTL_FILES) \
                  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null) \
                  tests/cases/workload.stim.hex tests/cases/workload.expect.hex
PLACE_TCL      := flow/place.tcl flow/capture.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/fanout_trees.tcl
CTS_TCL        := flow/cts.tcl flow/macro_clock.tcl flow/cts_shift.tcl
GROUTE_TCL     := flow/global_route.tcl
ROUTE_TCL      := flow/detail_route.tcl
ECO_TCL        := flow/eco.tcl flow/eco_check.tcl flow/extraction.tcl

# Views streamed into the GDS
PLATFORM_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
MEMORY_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORIES       := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist $(TABLE_MEMORY)
GDS_LEF        := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(foreach memory,$(MEMORIES),$(MEMORY_DIR)/lef/$(memory).lef)
GDS_CELLS      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                  $(foreach memory,$(MEMORIES),$(MEMORY_DIR)/gds/$(memory).gds)

.PHONY: synth floorplan ports place place-timing place-pictures cts cts-timing cts-clocks global-route route eco route-timing \
        route-clocks gds gds-pictures final-picture congestion-picture check-floorplan check-final equiv-synth equiv-place equiv-final FORCE
FORCE:

# ============================================================================
# Stamps
# ============================================================================

$(BUILD_DIR)/floorplan.stamp: $(GRADE_FILE) $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(GRADE_FILE) $(SYNTH_NETLIST) $(SDC_FILES) $(FLOW_COMMON) $(FLOORPLAN_TCL) tools/tools.mk

$(BUILD_DIR)/place.stamp: $(GRADE_FILE) $(FLOORPLAN_ODB) $(PORT_VCD) FORCE
	@$(STAMP) $@ $(GRADE_FILE) $(FLOORPLAN_ODB) $(PORT_VCD) $(SDC_FILES) $(FLOW_COMMON) $(PLACE_TCL) tools/tools.mk

$(BUILD_DIR)/cts.stamp: $(GRADE_FILE) $(PLACE_ODB) $(PORT_VCD) FORCE
	@$(STAMP) $@ $(GRADE_FILE) $(PLACE_ODB) $(PORT_VCD) $(SDC_FILES) $(FLOW_COMMON) $(CTS_TCL) tools/tools.mk

$(BUILD_DIR)/global_route.stamp: $(GRADE_FILE) $(CTS_ODB) $(PORT_VCD) FORCE
	@$(STAMP) $@ $(GRADE_FILE) $(CTS_ODB) $(PORT_VCD) $(SDC_FILES) $(FLOW_COMMON) $(GROUTE_TCL) tools/tools.mk

$(BUILD_DIR)/route.stamp: $(GRADE_FILE) $(GROUTE_ODB) FORCE
	@$(STAMP) $@ $(GRADE_FILE) $(GROUTE_ODB) $(SDC_FILES) $(FLOW_COMMON) $(ROUTE_TCL) tools/tools.mk

$(BUILD_DIR)/eco.stamp: $(GRADE_FILE) $(ROUTE_ODB) FORCE
	@$(STAMP) $@ $(GRADE_FILE) $(ROUTE_ODB) $(SDC_FILES) $(FLOW_COMMON) $(ECO_TCL) tools/tools.mk

# ============================================================================
# Synthesis
# ============================================================================

synth: $(SYNTH_NETLIST)

ifeq ($(SOURCE_DIR),$(BUILD_DIR))

$(BUILD_DIR)/synth.stamp: $(GRADE_FILE) FORCE
	@$(STAMP) $@ $(GRADE_FILE) $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk

$(BUILD_DIR)/ports.stamp: $(GRADE_FILE) FORCE
	@$(STAMP) $@ $(GRADE_FILE) $(DESIGN_JSON) $(PORTS_FILES)

$(SYNTH_NETLIST): $(BUILD_DIR)/synth.stamp
	@test -n "$(RTL_FILES)" || { echo "flow.mk: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@test -n "$(RTL_MACROS)" || { echo "flow.mk: no memory macros in $(DESIGN_JSON)"; exit 1; }
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(RTL_ENV) THREADS=$(THREADS) $(TIMEOUT) 1800 $(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) constraints/rcu_func.sdc $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "$(SYNTH_NOTES)" $(SYNTH_DIR)/synth.log || true

$(PORT_VCD): $(BUILD_DIR)/ports.stamp
	DESIGN_JSON=$(DESIGN_JSON) bash tools/sim_ports.sh $@ $(FUNC_PERIOD)

else

# A derivative layout or another draw takes its grade's netlist and port
# trace, which that grade's own build makes and keeps up to date.
$(SYNTH_NETLIST) $(PORT_VCD): FORCE
	$(MAKE) --no-print-directory GRADE=$(GRADE) OUTLINE=$(SOURCE_OUTLINE) PLACE_SEED= BUILD_DIR=$(SOURCE_DIR) \
	    $(SOURCE_DIR)/synth/rcu.v $(SOURCE_DIR)/ports.vcd

endif

# ============================================================================
# Floorplan
# ============================================================================

floorplan: $(FLOORPLAN_ODB)

$(FLOORPLAN_ODB): $(BUILD_DIR)/floorplan.stamp
	NETLIST=$(SYNTH_NETLIST) OUT_DIR=$(BUILD_DIR) $(TIMEOUT) 1800 $(PNR) -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl \
	    > /dev/null 2>&1 || { tail -20 $(BUILD_DIR)/floorplan.log; exit 1; }
	@grep -E "^(floorplan|macros: [nc]|pins|scan swap):" $(BUILD_DIR)/floorplan.log

# ============================================================================
# Workload port trace
# ============================================================================

# Placement, the clock tree stage and the global route's repairs price power
# by the workload's activity, simulated from this trace of the block's ports
# at the grade's period.
ports: $(PORT_VCD)


# ============================================================================
# Placement
# ============================================================================

place: $(PLACE_ODB)

$(PLACE_ODB): $(BUILD_DIR)/place.stamp
	PORT_VCD=$(PORT_VCD) IN_DIR=$(BUILD_DIR) OUT_DIR=$(BUILD_DIR) $(TIMEOUT) 3600 $(PNR) -log $(BUILD_DIR)/place.log flow/place.tcl \
	    > /dev/null 2>&1 || { tail -20 $(BUILD_DIR)/place.log; exit 1; }
	@grep -E "^(scan stitch|wns|tns)" $(BUILD_DIR)/place.log

place-timing: $(PLACE_ODB)
	for mode in func shift; do \
	    STAGE=3_place MODE=$$mode OUT_DIR=$(BUILD_DIR) $(TIMEOUT) 600 $(PNR) flow/report_timing.tcl 2>&1 | grep -E "^$$mode:" || exit 1; \
	done

place-pictures: $(PLACE_ODB)
	DEF=$(PLACE_DEF) PNG=$(BUILD_DIR)/3_place.png $(TIMEOUT) 600 $(VIEW) flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1

# ============================================================================
# Clock tree
# ============================================================================

cts: $(CTS_ODB)

$(CTS_ODB): $(BUILD_DIR)/cts.stamp
	PORT_VCD=$(PORT_VCD) IN_DIR=$(BUILD_DIR) OUT_DIR=$(BUILD_DIR) $(TIMEOUT) 3600 $(PNR) -log $(BUILD_DIR)/cts.log flow/cts.tcl \
	    > /dev/null 2>&1 || { tail -20 $(BUILD_DIR)/cts.log; exit 1; }
	IN_DIR=$(BUILD_DIR) OUT_DIR=$(BUILD_DIR) $(TIMEOUT) 3600 $(PNR) -log $(BUILD_DIR)/cts_shift.log flow/cts_shift.tcl \
	    > /dev/null 2>&1 || { tail -20 $(BUILD_DIR)/cts_shift.log; exit 1; }
	@grep -E "^macro clock:" $(BUILD_DIR)/cts.log

cts-timing: $(CTS_ODB)
	for mode in func shift; do \
	    STAGE=4_cts MODE=$$mode OUT_DIR=$(BUILD_DIR) $(TIMEOUT) 600 $(PNR) flow/report_timing.tcl 2>&1 | grep -E "^$$mode:" || exit 1; \
	done

cts-clocks: $(CTS_ODB)
	for mode in func shift; do \
	    ODB=$(CTS_ODB) MODE=$$mode PARASITICS=placement $(TIMEOUT) 900 $(PNR) flow/report_clocks.tcl \
	        > $(BUILD_DIR)/4_cts_clocks_$$mode.log 2>&1; status=$$?; \
	    grep -E "^($$mode|report_clocks)" $(BUILD_DIR)/4_cts_clocks_$$mode.log; \
	    test $$status -eq 0 || exit 1; \
	done

# ============================================================================
# Routing
# ============================================================================

global-route: $(GROUTE_ODB)

# The global route's layout as DEF, for the sign-off's logic checks of a
# configuration that is not routed yet (signoff/rcu_ct512.toml, layout)
GROUTE_DEF     := $(BUILD_DIR)/5_global_route.def
.PHONY: global-route-def
global-route-def: $(GROUTE_DEF)

$(GROUTE_DEF): $(GROUTE_ODB) flow/power_netlist.tcl
	ODB=$(GROUTE_ODB) DEF=$@ $(TIMEOUT) 600 $(PNR) -log $(BUILD_DIR)/global_route_def.log flow/power_netlist.tcl \
	    > /dev/null 2>&1 || { tail -20 $(BUILD_DIR)/global_route_def.log; exit 1; }

$(GROUTE_ODB): $(BUILD_DIR)/global_route.stamp
	PORT_VCD=$(PORT_VCD) IN_DIR=$(BUILD_DIR) OUT_DIR=$(BUILD_DIR) $(TIMEOUT) 3600 $(PNR) -log $(BUILD_DIR)/global_route.log flow/global_route.tcl \
	    > /dev/null 2>&1 || { tail -20 $(BUILD_DIR)/global_route.log; exit 1; }
	@grep -E "^global route:|$(GROUTE_NOTES)" $(BUILD_DIR)/global_route.log

route: $(ROUTE_ODB)

$(ROUTE_ODB): $(BUILD_DIR)/route.stamp
	IN_DIR=$(BUILD_DIR) OUT_DIR=$(BUILD_DIR) $(TIMEOUT) 5400 $(PNR) -log $(BUILD_DIR)/route.log flow/detail_route.tcl \
	    > /dev/null 2>&1 || { tail -20 $(BUILD_DIR)/route.log; exit 1; }
	@grep -E "^route:|$(ROUTE_NOTES)" $(BUILD_DIR)/route.log | tail -3

# ECO on the extracted routes, in the functional mode and then in the shift
# mode. The check times each mode at each corner in a session of its own, as
# sign-off does. A database that fails it is taken away, so that the next
# make repeats the stage.
eco: $(FINAL_ODB)

$(FINAL_ODB): $(BUILD_DIR)/eco.stamp
	MODE=func ECO_INPUT=6_2_fill ECO_OUTPUT=6_3_eco_func IN_DIR=$(BUILD_DIR) OUT_DIR=$(BUILD_DIR) \
	    $(TIMEOUT) 3600 $(PNR) -log $(BUILD_DIR)/eco_func.log flow/eco.tcl \
	    > /dev/null 2>&1 || { tail -20 $(BUILD_DIR)/eco_func.log; exit 1; }
	MODE=shift ECO_INPUT=6_3_eco_func ECO_OUTPUT=6_final IN_DIR=$(BUILD_DIR) OUT_DIR=$(BUILD_DIR) \
	    $(TIMEOUT) 3600 $(PNR) -log $(BUILD_DIR)/eco_shift.log flow/eco.tcl \
	    > /dev/null 2>&1 || { tail -20 $(BUILD_DIR)/eco_shift.log; exit 1; }
	@grep -hE "^eco: [a-z]+: (slew|setup|hold|route|no change)" \
	    $(BUILD_DIR)/eco_func.log $(BUILD_DIR)/eco_shift.log
	@status=0; \
	for mode in func shift; do for corner in slow typical fast; do \
	    STAGE=6_final MODE=$$mode CORNER=$$corner OUT_DIR=$(BUILD_DIR) $(TIMEOUT) 900 $(PNR) flow/eco_check.tcl \
	        > $(BUILD_DIR)/eco_check_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E "^eco check:" $(BUILD_DIR)/eco_check_$${mode}_$$corner.log || status=1; \
	done; done; \
	test $$status -eq 0 || { rm -f $@; exit 1; }

$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_ODB)

route-timing: $(FINAL_ODB)
	for mode in func shift; do \
	    STAGE=6_final MODE=$$mode PARASITICS=extracted OUT_DIR=$(BUILD_DIR) $(TIMEOUT) 900 $(PNR) flow/report_timing.tcl 2>&1 \
	        | grep -E "^$$mode:" || exit 1; \
	done

route-clocks: $(FINAL_ODB)
	for mode in func shift; do \
	    ODB=$(FINAL_ODB) MODE=$$mode PARASITICS=extracted $(TIMEOUT) 900 $(PNR) flow/report_clocks.tcl \
	        > $(BUILD_DIR)/6_final_clocks_$$mode.log 2>&1; status=$$?; \
	    grep -E "^($$mode|report_clocks)" $(BUILD_DIR)/6_final_clocks_$$mode.log; \
	    test $$status -eq 0 || exit 1; \
	done

# ============================================================================
# GDS and fill
# ============================================================================

# The merge streams the routed DEF, and the fill step writes the GDS that
# sign-off reads. The kit's filler runs in place from the kit, without its
# metal fill, which left Metal1 to Metal5 under their minimum density;
# fill_gds.py frames the die for it and fills those layers after it.
MERGED_GDS     := $(BUILD_DIR)/6_merged.gds
FILL_DIR       := $(abspath $(BUILD_DIR))/fill
KIT_KLAYOUT    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_FILLER     := $(KIT_KLAYOUT)/tech/scripts/filler.py
KIT_FILL_MACROS := $(KIT_KLAYOUT)/tech/macros/sg13g2_filler_ActGatP.lym $(KIT_KLAYOUT)/tech/macros/sg13g2_filler_TopMetal.lym

$(BUILD_DIR)/gds.stamp: $(FINAL_DEF) FORCE
	@$(STAMP) $@ $(FINAL_DEF) flow/merge_gds.py $(GDS_LEF) $(GDS_CELLS)

$(BUILD_DIR)/fill.stamp: $(MERGED_GDS) $(GRADE_FILE) FORCE
	@$(STAMP) $@ $(MERGED_GDS) $(GRADE_FILE) flow/fill_gds.py $(KIT_FILLER) $(KIT_FILL_MACROS)

$(MERGED_GDS): $(BUILD_DIR)/gds.stamp
	DEF=$(FINAL_DEF) GDS=$@ LEF="$(GDS_LEF)" $(TIMEOUT) 1200 $(PYTHON_EXE) flow/merge_gds.py $(GDS_CELLS)

gds: $(FINAL_GDS)

$(FINAL_GDS): $(BUILD_DIR)/fill.stamp
	rm -rf $(FILL_DIR) && mkdir -p $(FILL_DIR)
	$(TIMEOUT) 600 $(PYTHON_EXE) flow/fill_gds.py frame $(MERGED_GDS) $(FILL_DIR)/framed.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(TIMEOUT) 1800 klayout -n sg13g2 -zz -r $(KIT_FILLER) \
	    -rd output_file=$(FILL_DIR)/kit_filled.gds -rd no_metal $(FILL_DIR)/framed.gds \
	    > $(FILL_DIR)/kit_filler.log 2>&1 || { tail -20 $(FILL_DIR)/kit_filler.log; exit 1; }
	$(TIMEOUT) 1800 $(PYTHON_EXE) flow/fill_gds.py finish $(FILL_DIR)/kit_filled.gds $@ $(FILL_PLAN) > $(FILL_DIR)/fill.log 2>&1 \
	    || { tail -20 $(FILL_DIR)/fill.log; exit 1; }
	@grep -E "^fill_gds:" $(FILL_DIR)/fill.log

gds-pictures: $(FINAL_GDS)
	$(TIMEOUT) 600 $(PYTHON_EXE) flow/picture_gds.py $(FINAL_GDS) $(BUILD_DIR)/6_final_gds.png $(BUILD_DIR)/6_final_gds_detail.png

# ============================================================================
# Picture
# ============================================================================

final-picture: $(FINAL_PICTURE)

$(FINAL_PICTURE): $(FINAL_DEF)
	DEF=$(FINAL_DEF) PNG=$@ $(TIMEOUT) 600 $(VIEW) flow/picture.tcl > $(BUILD_DIR)/final_picture.log 2>&1

# Map of the gcells that the global route's first pass left over capacity,
# against the die and the memories
CONGESTION_PNG := $(BUILD_DIR)/5_1_congestion.png

.PHONY: congestion-picture
congestion-picture: $(GROUTE_ODB) flow/congestion_picture.py
	$(TIMEOUT) 60 python3 flow/congestion_picture.py $(BUILD_DIR)/4_cts.def $(BUILD_DIR)/5_1_congestion.rpt \
	    $(BUILD_DIR)/5_1_congestion.svg $(foreach memory,$(MEMORIES),$(MEMORY_DIR)/lef/$(memory).lef)
	convert $(BUILD_DIR)/5_1_congestion.svg $(CONGESTION_PNG)

# ============================================================================
# Capture rows
# ============================================================================

# Foreign cells in the capture rows, detours, memory-pin paths and each
# memory's read, input and clock figures of one stage, such as
# make capture-report CAPTURE_STAGE=3_place
CAPTURE_STAGE  ?= 5_global_route

.PHONY: capture-report
capture-report: $(BUILD_DIR)/$(CAPTURE_STAGE).odb
	ODB=$(BUILD_DIR)/$(CAPTURE_STAGE).odb $(TIMEOUT) 900 $(PNR) flow/report_capture.tcl \
	    > $(BUILD_DIR)/$(CAPTURE_STAGE)_capture.log 2>&1; status=$$?; \
	    grep -E "^(capture|detour|paths|memory):" $(BUILD_DIR)/$(CAPTURE_STAGE)_capture.log; \
	    test $$status -eq 0 || { tail -5 $(BUILD_DIR)/$(CAPTURE_STAGE)_capture.log; exit 1; }

# ============================================================================
# Spare cells
# ============================================================================

# Count, area, wiring and reach of the spare cells and their clock gates at a
# saved stage, such as make spare-report SPARE_STAGE=6_final. The gates are
# made by the clock tree stage, so stages 2 and 3 must have none.
SPARE_STAGE    ?= 3_place
SPARE_GATES    := $(if $(filter 2_% 3_%,$(SPARE_STAGE)),0,1)

.PHONY: spare-report spare-report-fault
spare-report:
	@test -f $(BUILD_DIR)/$(SPARE_STAGE).odb || { echo "flow.mk: no $(BUILD_DIR)/$(SPARE_STAGE).odb"; exit 1; }
	ODB=$(BUILD_DIR)/$(SPARE_STAGE).odb SPARE_GATES=$(SPARE_GATES) $(TIMEOUT) 900 $(PNR) flow/report_spares.tcl \
	    > $(BUILD_DIR)/$(SPARE_STAGE)_spares.log 2>&1; status=$$?; \
	    grep -E "^(FAIL |spares:|report_spares:)" $(BUILD_DIR)/$(SPARE_STAGE)_spares.log; \
	    test $$status -eq 0 || { tail -3 $(BUILD_DIR)/$(SPARE_STAGE)_spares.log; exit 1; }

# The report must fail, and name the miss, on copies of the final layout
# with no spare cell, with one group input opened, that gate and its tie
# net freed of dont_touch and the group's flop put under dont_touch (four
# misses), with a spare clock gate removed, with a holding flop's clear
# opened, and with a gate's tie cell removed.
SPARE_FAULT_DIR := $(BUILD_DIR)/spare_fault

define spare_fault
	FAULT=$(1) ODB=$(FINAL_ODB) OUT=$(SPARE_FAULT_DIR)/$(1).odb $(TIMEOUT) 900 $(PNR) flow/break_spares.tcl \
	    > $(SPARE_FAULT_DIR)/break_$(1).log 2>&1 || { tail -5 $(SPARE_FAULT_DIR)/break_$(1).log; exit 1; }
	! ODB=$(SPARE_FAULT_DIR)/$(1).odb SPARE_GATES=1 $(TIMEOUT) 900 $(PNR) flow/report_spares.tcl \
	    > $(SPARE_FAULT_DIR)/$(1).log 2>&1
	rm -f $(SPARE_FAULT_DIR)/$(1).odb
	grep -E "^FAIL " $(SPARE_FAULT_DIR)/$(1).log | head -3
endef

spare-report-fault: $(FINAL_ODB) flow/break_spares.tcl flow/report_spares.tcl
	rm -rf $(SPARE_FAULT_DIR) && mkdir -p $(SPARE_FAULT_DIR)
	$(call spare_fault,none)
	grep -q "^FAIL  spares: no spare cells in" $(SPARE_FAULT_DIR)/none.log
	$(call spare_fault,group)
	for miss in "spare_g00_nand2_1_0/A is open" "spare_g00_nand2_1_0 is not under dont_touch" \
	            "tie net spare_g00_tielo_[0-9]_low is not under dont_touch" "spare_g00_sdfrbpq_1_0 is a flop under dont_touch"; do \
	    grep -q "^FAIL  spares: $$miss" $(SPARE_FAULT_DIR)/group.log || exit 1; \
	done
	test $$(grep -c "^FAIL " $(SPARE_FAULT_DIR)/group.log) -eq 4
	$(call spare_fault,gate)
	for miss in "spare_gate03 is missing" "spare_g[0-9]*_sdfrbpq_1_0/CLK is driven by nothing, not by a spare clock gate" \
	            "spare_gate03_hold/CLK is driven by nothing"; do \
	    grep -q "^FAIL  spares: $$miss" $(SPARE_FAULT_DIR)/gate.log || exit 1; \
	done
	$(call spare_fault,hold)
	grep -q "^FAIL  spares: spare_gate05_hold/RESET_B is open" $(SPARE_FAULT_DIR)/hold.log
	$(call spare_fault,tie)
	for miss in "spare_gate07_tie is missing" "spare_gate07/SCE is driven by nothing" \
	            "spare_gate07_hold/RESET_B is driven by nothing"; do \
	    grep -q "^FAIL  spares: $$miss" $(SPARE_FAULT_DIR)/tie.log || exit 1; \
	done
	@echo "spare-report-fault: PASS, the report failed on every bad input"

# ============================================================================
# Checks
# ============================================================================

check-floorplan: $(PLACE_ODB)
	ODB=$(PLACE_ODB) $(TIMEOUT) 600 $(PNR) flow/check_floorplan.tcl

# The floorplan check must fail, and name the miss, on copies of the placed
# layout with the die one site wider, with a second memory of the code
# table's master in the sign fetch, and with the code table's memory renamed
# out of the sign fetch.
FLOORPLAN_FAULT_DIR := $(BUILD_DIR)/floorplan_fault

define floorplan_fault
	FAULT=$(1) ODB=$(PLACE_ODB) OUT=$(FLOORPLAN_FAULT_DIR)/$(1).odb $(TIMEOUT) 600 $(PNR) flow/break_floorplan.tcl \
	    > $(FLOORPLAN_FAULT_DIR)/break_$(1).log 2>&1 || { tail -5 $(FLOORPLAN_FAULT_DIR)/break_$(1).log; exit 1; }
	! ODB=$(FLOORPLAN_FAULT_DIR)/$(1).odb $(TIMEOUT) 600 $(PNR) flow/check_floorplan.tcl > $(FLOORPLAN_FAULT_DIR)/$(1).log 2>&1
	rm -f $(FLOORPLAN_FAULT_DIR)/$(1).odb
	grep -E "^FAIL " $(FLOORPLAN_FAULT_DIR)/$(1).log
endef

.PHONY: check-floorplan-fault
check-floorplan-fault: $(PLACE_ODB) flow/break_floorplan.tcl flow/check_floorplan.tcl
	rm -rf $(FLOORPLAN_FAULT_DIR) && mkdir -p $(FLOORPLAN_FAULT_DIR)
	$(call floorplan_fault,die)
	grep -q "^FAIL  outline: die " $(FLOORPLAN_FAULT_DIR)/die.log
	$(call floorplan_fault,second)
	grep -qE "^FAIL  macros: ([0-9]+) of (1|2) RM_IHPSG13_1P_[0-9x]+_c2_bm_bist in u_sign$$" $(FLOORPLAN_FAULT_DIR)/second.log
	grep -qE "^FAIL  macros: [0-9]+ memories, [0-9]+ planned" $(FLOORPLAN_FAULT_DIR)/second.log
	$(call floorplan_fault,moved)
	grep -qE "^FAIL  macros: (0 of 1|1 of 2) RM_IHPSG13_1P_[0-9x]+_c2_bm_bist in u_sign$$" $(FLOORPLAN_FAULT_DIR)/moved.log
	grep -qE "^FAIL  macros: .* in u_cinr" $(FLOORPLAN_FAULT_DIR)/moved.log
	@echo "check-floorplan-fault: PASS, the check failed on every bad input"

equiv-synth: $(SYNTH_NETLIST)
	$(RTL_ENV) $(TIMEOUT) $$(( $(EQUIV_WALL_S) + 300 )) $(EQUIV_JOB) $(BUILD_DIR)/equiv-synth $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(RTL_FILES)

equiv-place: $(PLACE_ODB)
	$(RTL_ENV) $(TIMEOUT) $$(( $(EQUIV_WALL_S) + 300 )) $(EQUIV_JOB) $(BUILD_DIR)/equiv-place $(PLACE_NETLIST) $(SYNTH_DIR)/stages $(RTL_FILES)

check-final: $(FINAL_ODB)
	ODB=$(FINAL_ODB) $(TIMEOUT) 600 $(PNR) flow/check_floorplan.tcl

equiv-final: $(FINAL_ODB)
	$(RTL_ENV) $(TIMEOUT) $$(( $(EQUIV_WALL_S) + 300 )) $(EQUIV_JOB) $(BUILD_DIR)/equiv-final $(FINAL_NETLIST) $(SYNTH_DIR)/stages $(RTL_FILES)

# Depth, buffers and timing of the clear and scan_en trees at a saved stage
STAGE          ?= 6_final

.PHONY: fanout-trees
fanout-trees:
	@test -f $(BUILD_DIR)/$(STAGE).odb || { echo "flow.mk: no $(BUILD_DIR)/$(STAGE).odb"; exit 1; }
	for mode in func shift; do \
	    ODB=$(BUILD_DIR)/$(STAGE).odb MODE=$$mode $(TIMEOUT) 900 $(PNR) flow/report_fanout_trees.tcl \
	        > $(BUILD_DIR)/$(STAGE)_fanout_trees_$$mode.log 2>&1; status=$$?; \
	    grep -E "^(fanout trees|clear|scan_en|Error)" $(BUILD_DIR)/$(STAGE)_fanout_trees_$$mode.log; \
	    test $$status -eq 0 || exit 1; \
	done

# Depth, buffers and delay of the lanes' read- and write-select trees and
# the detector's read-select trees at a saved stage, such as
# make select-trees STAGE=3_place
.PHONY: select-trees
select-trees:
	@test -f $(BUILD_DIR)/$(STAGE).odb || { echo "flow.mk: no $(BUILD_DIR)/$(STAGE).odb"; exit 1; }
	ODB=$(BUILD_DIR)/$(STAGE).odb $(TIMEOUT) 900 $(PNR) flow/report_select_trees.tcl \
	    > $(BUILD_DIR)/$(STAGE)_select_trees.log 2>&1; status=$$?; \
	    grep -E "^(select trees|Error)" $(BUILD_DIR)/$(STAGE)_select_trees.log; \
	    test $$status -eq 0 || { tail -3 $(BUILD_DIR)/$(STAGE)_select_trees.log; exit 1; }

# The select-tree report shown failing on copies of the stage whose detector
# select flops, or whose lanes' write-entry and write-valid flops, are
# renamed, which leaves it no register of that kind
SELECT_FAULT   := $(BUILD_DIR)/select_trees_fault

define select_fault
	FAULT=$(1) ODB=$(BUILD_DIR)/$(STAGE).odb FAULT_ODB=$(SELECT_FAULT)/$(1).odb $(TIMEOUT) 600 $(PNR) flow/select_trees_fault.tcl \
	    > $(SELECT_FAULT)/rename_$(1).log 2>&1 || { tail -3 $(SELECT_FAULT)/rename_$(1).log; exit 1; }
	@grep -E "^select trees fault:" $(SELECT_FAULT)/rename_$(1).log
	! ODB=$(SELECT_FAULT)/$(1).odb $(TIMEOUT) 900 $(PNR) flow/report_select_trees.tcl > $(SELECT_FAULT)/report_$(1).log 2>&1
	rm -f $(SELECT_FAULT)/$(1).odb
	grep -E "report_select_trees: $(2)" $(SELECT_FAULT)/report_$(1).log
endef

.PHONY: select-trees-fault
select-trees-fault:
	@test -f $(BUILD_DIR)/$(STAGE).odb || { echo "flow.mk: no $(BUILD_DIR)/$(STAGE).odb"; exit 1; }
	rm -rf $(SELECT_FAULT) && mkdir -p $(SELECT_FAULT)
	$(call select_fault,detector,no detector read-select registers)
	$(call select_fault,write,no lane write-select registers)
	@echo "select-trees-fault: PASS, the report failed on both renamed copies"

# Clock tree levels and latency by sink class at a saved stage, such as
# make clock-levels STAGE=4_cts
.PHONY: clock-levels
clock-levels:
	@test -f $(BUILD_DIR)/$(STAGE).odb || { echo "flow.mk: no $(BUILD_DIR)/$(STAGE).odb"; exit 1; }
	ODB=$(BUILD_DIR)/$(STAGE).odb $(TIMEOUT) 900 $(PNR) flow/report_clock_levels.tcl \
	    > $(BUILD_DIR)/$(STAGE)_clock_levels.log 2>&1; status=$$?; \
	    grep -E "^(clock levels|class|plain|gated|memories|spare|  )|^Error" $(BUILD_DIR)/$(STAGE)_clock_levels.log; \
	    test $$status -eq 0 || { tail -3 $(BUILD_DIR)/$(STAGE)_clock_levels.log; exit 1; }

# Global-route slack against sign-off's on the worst functional setup ends at
# the slow corner, such as make compare-slack SIGNOFF_DIR=build/signoff-timing
SIGNOFF_DIR    ?= build/signoff-timing
SLACK_STAGE    ?= 5_global_route
ESTIMATE       ?= corner

.PHONY: compare-slack
compare-slack:
	@test -f $(BUILD_DIR)/$(SLACK_STAGE).odb || { echo "flow.mk: no $(BUILD_DIR)/$(SLACK_STAGE).odb"; exit 1; }
	ODB=$(BUILD_DIR)/$(SLACK_STAGE).odb SIGNOFF_TSV=$(SIGNOFF_DIR)/timing/func/slow_1p08V_125C/sta.tsv ESTIMATE=$(ESTIMATE) \
	    $(TIMEOUT) 900 $(PNR) flow/compare_slack.tcl > $(BUILD_DIR)/$(SLACK_STAGE)_compare_slack.log 2>&1; status=$$?; \
	    grep -E "^compare slack: [0-9a-z ]+(endpoints|sign-off slack|difference)|^Error" $(BUILD_DIR)/$(SLACK_STAGE)_compare_slack.log; \
	    test $$status -eq 0 || { tail -3 $(BUILD_DIR)/$(SLACK_STAGE)_compare_slack.log; exit 1; }
