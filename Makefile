# ============================================================================
# Makefile                          Lubango-RCU build, tests and sign-off
# ============================================================================

SHELL          := /bin/bash
SIGNOFF        := signoff

# Speed grade: GRADE=133 (release default) or GRADE=160
include flow/grades.mk
include flow/flow.mk
include flow/views.mk
include flow/power.mk
include flow/clock_tree.mk
include tests/scan/scan.mk
include tests/mbist/proof.mk
include tests/reset/proof.mk
include flow/masks.mk
include tests/release/release.mk
include tests/revision/revision.mk
include flow/pin_order.mk

.PHONY: all cases model-test model-test-fault bench lanes fourstate units units-fault mbist-faults mbist-faults-fault early ci signoff area clean

all: place

# ============================================================================
# Model and cases
# ============================================================================

cases:
	python3 model/gen_cases.py --out tests/cases

model-test:
	python3 tests/model/test_model.py

model-test-fault:
	MODEL_FAULTS_OUT=build/model-faults python3 tests/model/faults.py

# ============================================================================
# Testbench
# ============================================================================

# The runs below take the design description DESIGN_JSON, which OUTLINE=ct512
# sets to the one-table derivative's. Any description but design.json writes
# to folders of its own.
DESIGN_TAG     := $(if $(filter design.json,$(DESIGN_JSON)),,_$(basename $(notdir $(DESIGN_JSON))))

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

lanes:
	DESIGN_JSON=$(DESIGN_JSON) LANES_OUT=build/lanes$(DESIGN_TAG) sh tests/lanes/run.sh

fourstate:
	FOURSTATE_DESIGN=$(DESIGN_JSON) FOURSTATE_OUT=build/fourstate$(DESIGN_TAG) sh tools/sim_fourstate.sh

units:
	DESIGN_JSON=$(DESIGN_JSON) UNITS_OUT=build/units$(DESIGN_TAG) sh $(SIM_UNIT)

units-fault:
	DESIGN_JSON=$(DESIGN_JSON) UNITS_OUT=build/units$(DESIGN_TAG) sh tests/units/faults.sh

mbist-faults:
	DESIGN_JSON=$(DESIGN_JSON) MBIST_OUT=build/mbist$(DESIGN_TAG) sh $(SIM_MBIST)

mbist-faults-fault:
	DESIGN_JSON=$(DESIGN_JSON) MBIST_OUT=build/mbist$(DESIGN_TAG) sh tests/mbist/faults.sh

# ============================================================================
# Early sign-off on the placed layout
# ============================================================================

early: $(PLACE_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACE_DEF) --out $(SIGNOFF_OUT)/early

# ============================================================================
# Continuous integration
# ============================================================================

ci:
	bash .ci/steps.sh

# ============================================================================
# Sign-off
# ============================================================================

# The project's own checks run first: the final layout against the floorplan
# and scan targets, the clock report with its port window, the hand-off
# views with their densities, the abstract's pins against release 1.4's,
# the scan shift simulation and its bad-netlist check, the areas, and the
# memory self-test against injected faults (the compact outline and the
# one-table derivative compare their abstract's pin order with release
# 1.5's instead). After
# the sign-off run the timing views are compared with the routed block on
# that run's own extraction, within 20 ps, and make fails when they differ
# by more.
ifneq ($(filter compact ct512,$(OUTLINE)),)
OWN_CHECKS     := check-final route-clocks views pin-order-release scan-sim scan-sim-faults area mbist-faults
else
OWN_CHECKS     := check-final route-clocks views abstract-release scan-sim scan-sim-faults area mbist-faults
endif

signoff: route gds final-picture route-timing $(OWN_CHECKS)
	$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_OUT)/full
	$(MAKE) --no-print-directory views-compare-signoff SIGNOFF_DIR=$(SIGNOFF_OUT)/full

area: $(FINAL_ODB)
	ODB=$(FINAL_ODB) $(TIMEOUT) 600 $(PNR) flow/report_area.tcl | grep -E "^area:"

clean:
	rm -rf $(BUILD_DIR) $(SIGNOFF_OUT) $(VIEWS_DIR) $(SCAN_DIR) build/lanes* build/fourstate* build/units* build/mbist* build/reset build/model-faults
