# ============================================================================
# metal_eco.mk                      Revision 0x02 as a metal-only change
# ============================================================================
# Release 1.3's database of each grade stays as make builds it. Revision 0x02
# is a patch to a copy of the sources, synthesized on its own, and a change
# of the metal layers alone on the grade's final database.

ECO_SRC        := build/eco/src
ECO_PATCHES    := $(sort $(wildcard eco/*.patch))
ECO_COPIED     := rtl tb model tests/cases tests/model design.json
ECO_DESIGN     := $(ECO_SRC)/design.json
ECO_BUILD      := build/$(GRADE_NAME)_eco
ECO_SIGNOFF    := build/signoff/$(GRADE_NAME)_eco
ECO_CONFIG     := signoff/$(GRADE_NAME)_eco.toml

.PHONY: eco-source eco-synth

# ============================================================================
# Patched sources
# ============================================================================

$(ECO_SRC).stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) flow/eco_source.py $(shell find $(ECO_COPIED) -type f | sort)

eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_SRC).stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases tests/model $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	$(PYTHON_EXE) flow/eco_source.py $(ECO_SRC)

# ============================================================================
# Synthesis of the patched sources
# ============================================================================

# The same script and constraints as the grade's own synthesis; the netlist
# is the reference that the changed database is proved equal to.
eco-synth:
	$(MAKE) --no-print-directory $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN)

# ============================================================================
# Metal change on the final database
# ============================================================================

# The grade's gate-level patch names cells and nets of its release 1.3
# database. The spare cells are wired in a copy of it; the changed nets are
# routed in scratch windows that hold every other wire, and spliced back.
ECO_GATES      := eco/gates_$(GRADE).tcl
ECO_SCRIPTS    := flow/metal_eco.tcl flow/metal_eco_route.tcl flow/metal_eco_final.tcl flow/metal_eco_paths.tcl \
                  flow/metal_eco_scratch.py flow/metal_eco_splice.py flow/eco_check.tcl flow/extraction.tcl
ECO_ODB        := $(ECO_BUILD)/6_final.odb
ECO_DEF        := $(ECO_BUILD)/6_final.def
ECO_NETLIST    := $(ECO_BUILD)/6_final.v
ECO_GDS        := $(ECO_BUILD)/6_final.gds
ECO_PICTURE    := $(ECO_BUILD)/6_final.png
ECO_SCRATCH    := $(ECO_BUILD)/scratch
ECO_MARGIN_UM  := 40
TECH_LEF       := $(PLATFORM_DIR)/lef/sg13g2_tech.lef

.PHONY: eco-layout eco-gds eco-picture eco-checks eco-lef eco-liberty eco-masks eco-masks-fault eco-signoff

$(ECO_BUILD)/metal_eco.stamp: $(GRADE_FILE) $(FINAL_ODB) FORCE
	@$(STAMP) $@ $(GRADE_FILE) $(FINAL_DEF) $(ECO_GATES) $(ECO_SCRIPTS) $(SDC_FILES) $(FLOW_COMMON) tools/tools.mk

eco-layout: $(ECO_ODB)

$(ECO_ODB): $(ECO_BUILD)/metal_eco.stamp
	rm -rf $(ECO_SCRATCH) && mkdir -p $(ECO_SCRATCH)
	BASE_DIR=$(BUILD_DIR) OUT_DIR=$(ECO_BUILD) PATCH=$(ECO_GATES) $(TIMEOUT) 900 $(PNR) -log $(ECO_BUILD)/metal_eco.log \
	    flow/metal_eco.tcl > /dev/null 2>&1 || { tail -20 $(ECO_BUILD)/metal_eco.log; exit 1; }
	@grep -E "^metal eco:" $(ECO_BUILD)/metal_eco.log
	$(PYTHON_EXE) flow/metal_eco_scratch.py $(TECH_LEF) $(ECO_BUILD)/7_1_patched.def $(ECO_BUILD)/7_1_patched.nets \
	    $(ECO_SCRATCH)/window_%d.def $(ECO_MARGIN_UM) | tee $(ECO_SCRATCH)/windows.log
	for window in $$(ls $(ECO_SCRATCH)/window_*.def | sed 's/\.def$$//'); do \
	    SCRATCH=$$window $(TIMEOUT) 1800 $(PNR) -log $$window.log flow/metal_eco_route.tcl > /dev/null 2>&1 \
	        || { tail -20 $$window.log; exit 1; }; \
	    grep -E "^metal eco route:" $$window.log; \
	done
	$(PYTHON_EXE) flow/metal_eco_splice.py $(ECO_BUILD)/7_1_patched.def $(ECO_BUILD)/7_1_patched.nets \
	    $(ECO_BUILD)/7_3_spliced.def $(ECO_SCRATCH)/window_*_routed.def
	OUT_DIR=$(ECO_BUILD) $(TIMEOUT) 900 $(PNR) -log $(ECO_BUILD)/metal_eco_final.log flow/metal_eco_final.tcl \
	    > /dev/null 2>&1 || { tail -20 $(ECO_BUILD)/metal_eco_final.log; exit 1; }
	@grep -E "^metal eco final:" $(ECO_BUILD)/metal_eco_final.log
	@status=0; \
	for mode in func shift; do for corner in slow typical fast; do \
	    STAGE=6_final MODE=$$mode CORNER=$$corner OUT_DIR=$(ECO_BUILD) $(TIMEOUT) 900 $(PNR) flow/eco_check.tcl \
	        > $(ECO_BUILD)/eco_check_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E "^eco check:" $(ECO_BUILD)/eco_check_$${mode}_$$corner.log || status=1; \
	done; done; \
	for corner in slow fast; do \
	    MODE=func CORNER=$$corner OUT_DIR=$(ECO_BUILD) $(TIMEOUT) 900 $(PNR) flow/metal_eco_paths.tcl \
	        > $(ECO_BUILD)/metal_eco_paths_$$corner.log 2>&1 || status=1; \
	    grep -E "^metal eco paths:" $(ECO_BUILD)/metal_eco_paths_$$corner.log || status=1; \
	done; \
	test $$status -eq 0 || { rm -f $@; exit 1; }

$(ECO_DEF) $(ECO_NETLIST): $(ECO_ODB)

# ============================================================================
# GDS of the metal change
# ============================================================================

# The same merge and fill as the grade's own GDS. The fill of a layer
# follows only that layer's shapes, so it comes out as before on every layer
# that the change leaves alone.
ECO_MERGED     := $(ECO_BUILD)/6_merged.gds
ECO_FILL_DIR   := $(abspath $(ECO_BUILD))/fill

$(ECO_BUILD)/gds.stamp: $(ECO_DEF) FORCE
	@$(STAMP) $@ $(ECO_DEF) flow/merge_gds.py $(GDS_LEF) $(GDS_CELLS)

$(ECO_BUILD)/fill.stamp: $(ECO_MERGED) FORCE
	@$(STAMP) $@ $(ECO_MERGED) flow/fill_gds.py $(KIT_FILLER) $(KIT_FILL_MACROS)

$(ECO_MERGED): $(ECO_BUILD)/gds.stamp
	DEF=$(ECO_DEF) GDS=$@ LEF="$(GDS_LEF)" $(TIMEOUT) 1200 $(PYTHON_EXE) flow/merge_gds.py $(GDS_CELLS)

eco-gds: $(ECO_GDS)

$(ECO_GDS): $(ECO_BUILD)/fill.stamp
	rm -rf $(ECO_FILL_DIR) && mkdir -p $(ECO_FILL_DIR)
	$(TIMEOUT) 600 $(PYTHON_EXE) flow/fill_gds.py frame $(ECO_MERGED) $(ECO_FILL_DIR)/framed.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(TIMEOUT) 1800 klayout -n sg13g2 -zz -r $(KIT_FILLER) \
	    -rd output_file=$(ECO_FILL_DIR)/kit_filled.gds -rd no_metal $(ECO_FILL_DIR)/framed.gds \
	    > $(ECO_FILL_DIR)/kit_filler.log 2>&1 || { tail -20 $(ECO_FILL_DIR)/kit_filler.log; exit 1; }
	$(TIMEOUT) 1800 $(PYTHON_EXE) flow/fill_gds.py finish $(ECO_FILL_DIR)/kit_filled.gds $@ > $(ECO_FILL_DIR)/fill.log 2>&1 \
	    || { tail -20 $(ECO_FILL_DIR)/fill.log; exit 1; }
	@grep -E "^fill_gds:" $(ECO_FILL_DIR)/fill.log

# ============================================================================
# Checks of the changed layout
# ============================================================================

# The grade's own checks, run on the changed layout in folders of its own.
# The layout's files are made here, not by the grade's flow, so make is
# told to take them as they are.
ECO_VIEWS      := build/views/$(GRADE_NAME)_eco
ECO_SCAN       := build/scan/$(GRADE_NAME)_eco
ECO_MAKE       := $(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD) VIEWS_DIR=$(ECO_VIEWS) SCAN_DIR=$(ECO_SCAN) \
                  SIGNOFF_OUT=$(ECO_SIGNOFF) -o $(ECO_ODB) -o $(ECO_DEF) -o $(ECO_NETLIST) -o $(ECO_GDS)

eco-checks: $(ECO_ODB) $(ECO_GDS)
	$(ECO_MAKE) check-final route-clocks views scan-sim scan-sim-faults area
	ODB=$(ECO_ODB) $(TIMEOUT) 600 $(PNR) flow/eco_spares.tcl 2>&1 | grep -E "^eco spares:|Error" | tee $(ECO_BUILD)/eco_spares.log
	grep -q "^eco spares: [0-9]* used" $(ECO_BUILD)/eco_spares.log

# The changed layout's abstract must equal release 1.3's, so that the chip
# needs no new view of the block's outline, pins or obstructions. The
# comparison must also fail on a copy with one supply pin shape moved.
eco-lef: eco-checks
	$(MAKE) --no-print-directory $(VIEWS_DIR)/rcu.lef
	$(PYTHON_EXE) flow/compare_lef.py $(VIEWS_DIR)/rcu.lef $(ECO_VIEWS)/rcu.lef
	mkdir -p $(ECO_BUILD)/lef_fault
	sed '0,/RECT  \([0-9.]*\) /s//RECT  1.0 /' $(ECO_VIEWS)/rcu.lef > $(ECO_BUILD)/lef_fault/moved.lef
	! $(PYTHON_EXE) flow/compare_lef.py $(VIEWS_DIR)/rcu.lef $(ECO_BUILD)/lef_fault/moved.lef > $(ECO_BUILD)/lef_fault/compare.log
	grep -q "^FAIL  compare_lef: .* differs" $(ECO_BUILD)/lef_fault/compare.log
	@echo "eco-lef: PASS, the abstracts are equal and a moved shape is found"

# The changed layout's timing models against release 1.3's, within 2 ps (and
# 0.002 pF), at both corners; the comparison must fail at a limit of 0
eco-liberty: eco-checks
	$(MAKE) --no-print-directory $(SLOW_LIB) $(FAST_LIB)
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    $(PYTHON_EXE) flow/compare_liberty.py $(VIEWS_DIR)/rcu_$$corner.lib $(ECO_VIEWS)/rcu_$$corner.lib 0.002 || exit 1; \
	done
	! $(PYTHON_EXE) flow/compare_liberty.py $(SLOW_LIB) $(ECO_VIEWS)/rcu_slow_1p08V_125C.lib 0 > $(ECO_BUILD)/liberty_fault.log
	grep -q "^FAIL  compare_liberty:" $(ECO_BUILD)/liberty_fault.log

# Layers of the top cell that the change may alter: the routing layers it
# uses, their vias and the fill that follows them
ECO_ALLOWED_MASKS := Metal1,Via1,Metal2,Via2,Metal3

eco-masks: $(ECO_GDS) $(FINAL_GDS)
	$(TIMEOUT) 1800 $(PYTHON_EXE) flow/eco_masks.py $(FINAL_GDS) $(ECO_GDS) $(ECO_ALLOWED_MASKS) | tee $(ECO_BUILD)/eco_masks.log; \
	    test $${PIPESTATUS[0]} -eq 0

# The comparison must fail, naming both layers, on a copy of the changed
# layout with a GatPoly and a Metal4 box added.
eco-masks-fault: $(ECO_GDS) $(FINAL_GDS)
	mkdir -p $(ECO_BUILD)/masks_fault
	$(TIMEOUT) 600 $(PYTHON_EXE) flow/eco_masks_break.py $(ECO_GDS) $(ECO_BUILD)/masks_fault/broken.gds
	! $(TIMEOUT) 1800 $(PYTHON_EXE) flow/eco_masks.py $(FINAL_GDS) $(ECO_BUILD)/masks_fault/broken.gds $(ECO_ALLOWED_MASKS) \
	    > $(ECO_BUILD)/masks_fault/masks.log 2>&1
	grep -q "^FAIL  eco_masks: layer GatPoly (5/0) changed" $(ECO_BUILD)/masks_fault/masks.log
	grep -q "^FAIL  eco_masks: layer Metal4 (50/0) changed" $(ECO_BUILD)/masks_fault/masks.log
	rm -f $(ECO_BUILD)/masks_fault/broken.gds
	@echo "eco-masks-fault: PASS, the comparison named both stray layers"

# Whole layout with the areas of change boxed, and each area in detail
eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_GDS) $(FINAL_GDS) flow/eco_picture.py
	$(TIMEOUT) 900 $(PYTHON_EXE) flow/eco_picture.py $(FINAL_GDS) $(ECO_GDS) $@ $(ECO_BUILD)/6_final_change

# ============================================================================
# Sign-off of the change
# ============================================================================

# The base layout as make builds it, the change on it, the grade's own
# checks on the changed layout, its masks against the base, and the change's
# sign-off configuration. After the sign-off run the changed layout's timing
# views are compared with it on that run's extraction, as for the base.
eco-signoff: route gds eco-source eco-synth eco-layout eco-gds eco-picture eco-checks eco-lef eco-liberty eco-masks eco-masks-fault mbist-faults
	$(SIGNOFF) run $(ECO_CONFIG) --out $(ECO_SIGNOFF)/full
	$(ECO_MAKE) views-compare-signoff SIGNOFF_DIR=$(ECO_SIGNOFF)/full

# The changed layout's netlist proved equal to the patched RTL by the
# equivalence checker, as make equiv-final does for the grade's own layout
ECO_RTL_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: eco-equiv
eco-equiv: $(ECO_NETLIST) $(ECO_DESIGN)
	$(TIMEOUT) $$(( $(EQUIV_WALL_S) + 300 )) $(EQUIV_JOB) $(ECO_BUILD)/equiv-final $(ECO_NETLIST) \
	    $(ECO_BUILD)/synth/stages $(ECO_RTL_FILES)

# The four-state runs of the patched copy, with its bench and cases
.PHONY: eco-fourstate
eco-fourstate: $(ECO_DESIGN)
	FOURSTATE_OUT=build/eco/fourstate FOURSTATE_DESIGN=$(ECO_DESIGN) FOURSTATE_ARGS=+cases=$(ECO_SRC)/tests/cases \
	    sh tools/sim_fourstate.sh
