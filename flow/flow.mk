# ============================================================================
# flow.mk                           Synthesis, floorplan and placement rules
# ============================================================================
# Included from the top Makefile, which runs from the project's root. Each
# stage depends on a stamp of its inputs' content (flow/stamp.sh), so a stage
# is redone when an input changes and never for a new date alone.

include tools/tools.mk

BUILD_DIR      ?= build/rcu
DESIGN_JSON    ?= design.json
STAMP          := flow/stamp.sh
TIMEOUT        := timeout

RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SDC_FILES      := constraints/rcu_func.sdc constraints/rcu_shift.sdc constraints/rcu_common.sdc

SYNTH_DIR      := $(BUILD_DIR)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/rcu.v
FLOORPLAN_ODB  := $(BUILD_DIR)/2_floorplan.odb
PLACE_ODB      := $(BUILD_DIR)/3_place.odb
PLACE_DEF      := $(BUILD_DIR)/3_place.def
PLACE_NETLIST  := $(BUILD_DIR)/3_place.v

FLOW_COMMON    := flow/settings.tcl flow/common.tcl
FLOORPLAN_TCL  := flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/power_grid.tcl
PLACE_TCL      := flow/place.tcl flow/capture.tcl flow/scan_stitch.tcl flow/fanout_trees.tcl

.PHONY: synth floorplan place place-timing place-pictures check-floorplan equiv-synth equiv-place FORCE
FORCE:

# ============================================================================
# Stamps
# ============================================================================

$(BUILD_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk

$(BUILD_DIR)/floorplan.stamp: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(SDC_FILES) $(FLOW_COMMON) $(FLOORPLAN_TCL) tools/tools.mk

$(BUILD_DIR)/place.stamp: $(FLOORPLAN_ODB) FORCE
	@$(STAMP) $@ $(FLOORPLAN_ODB) $(SDC_FILES) $(FLOW_COMMON) $(PLACE_TCL) tools/tools.mk

# ============================================================================
# Synthesis
# ============================================================================

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(BUILD_DIR)/synth.stamp
	@test -n "$(RTL_FILES)" || { echo "flow.mk: no RTL files in $(DESIGN_JSON)"; exit 1; }
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	THREADS=$(THREADS) $(TIMEOUT) 1800 $(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) constraints/rcu_func.sdc $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040" $(SYNTH_DIR)/synth.log || true

# ============================================================================
# Floorplan
# ============================================================================

floorplan: $(FLOORPLAN_ODB)

$(FLOORPLAN_ODB): $(BUILD_DIR)/floorplan.stamp
	NETLIST=$(SYNTH_NETLIST) OUT_DIR=$(BUILD_DIR) $(TIMEOUT) 1800 $(PNR) -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl \
	    > /dev/null 2>&1 || { tail -20 $(BUILD_DIR)/floorplan.log; exit 1; }
	@grep -E "^(floorplan|macros: [nc]|pins|scan swap):" $(BUILD_DIR)/floorplan.log

# ============================================================================
# Placement
# ============================================================================

place: $(PLACE_ODB)

$(PLACE_ODB): $(BUILD_DIR)/place.stamp
	IN_DIR=$(BUILD_DIR) OUT_DIR=$(BUILD_DIR) $(TIMEOUT) 3600 $(PNR) -log $(BUILD_DIR)/place.log flow/place.tcl \
	    > /dev/null 2>&1 || { tail -20 $(BUILD_DIR)/place.log; exit 1; }
	@grep -E "^(scan stitch|wns|tns)" $(BUILD_DIR)/place.log

place-timing: $(PLACE_ODB)
	for mode in func shift; do \
	    STAGE=3_place MODE=$$mode OUT_DIR=$(BUILD_DIR) $(TIMEOUT) 600 $(PNR) flow/report_timing.tcl 2>&1 | grep -E "^$$mode:" || exit 1; \
	done

place-pictures: $(PLACE_ODB)
	DEF=$(PLACE_DEF) PNG=$(BUILD_DIR)/3_place.png $(TIMEOUT) 600 $(VIEW) flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1

# ============================================================================
# Checks
# ============================================================================

check-floorplan: $(PLACE_ODB)
	ODB=$(PLACE_ODB) $(TIMEOUT) 600 $(PNR) flow/check_floorplan.tcl

equiv-synth: $(SYNTH_NETLIST)
	$(TIMEOUT) $$(( $(EQUIV_WALL_S) + 300 )) $(EQUIV_JOB) $(BUILD_DIR)/equiv-synth $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(RTL_FILES)

equiv-place: $(PLACE_ODB)
	$(TIMEOUT) $$(( $(EQUIV_WALL_S) + 300 )) $(EQUIV_JOB) $(BUILD_DIR)/equiv-place $(PLACE_NETLIST) $(SYNTH_DIR)/stages $(RTL_FILES)
