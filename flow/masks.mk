# ============================================================================
# masks.mk                          Masks of two layouts compared
# ============================================================================
# Included from the top Makefile. For a metal change on a frozen layout:
# make masks-compare MASKS_REF=BASE.gds MASKS_NEW=CHANGED.gds
# MASKS_ALLOWED=Metal2,Via2,Metal3 fails where a cell moved or changed, or
# where a layer outside the list differs.

MASKS_REF      ?=
MASKS_NEW      ?= $(FINAL_GDS)
MASKS_ALLOWED  ?= Metal1,Via1,Metal2,Via2,Metal3
MASKS_DIR      ?= build/masks/$(GRADE_NAME)

.PHONY: masks-compare masks-compare-fault

masks-compare:
	@test -n "$(MASKS_REF)" -a -f "$(MASKS_REF)" || { echo "masks.mk: MASKS_REF must name a GDS"; exit 1; }
	@test -f "$(MASKS_NEW)" || { echo "masks.mk: no $(MASKS_NEW)"; exit 1; }
	mkdir -p $(MASKS_DIR)
	$(TIMEOUT) 1800 $(PYTHON_EXE) flow/compare_masks.py $(MASKS_REF) $(MASKS_NEW) $(MASKS_ALLOWED) | tee $(MASKS_DIR)/masks.log; \
	    test $${PIPESTATUS[0]} -eq 0

# The comparison of a layout with itself must fail, naming both layers, once
# a GatPoly and a Metal4 box are added to the copy
masks-compare-fault:
	@test -f "$(MASKS_NEW)" || { echo "masks.mk: no $(MASKS_NEW)"; exit 1; }
	mkdir -p $(MASKS_DIR)/fault
	$(TIMEOUT) 600 $(PYTHON_EXE) flow/compare_masks_break.py $(MASKS_NEW) $(MASKS_DIR)/fault/broken.gds
	! $(TIMEOUT) 1800 $(PYTHON_EXE) flow/compare_masks.py $(MASKS_NEW) $(MASKS_DIR)/fault/broken.gds $(MASKS_ALLOWED) \
	    > $(MASKS_DIR)/fault/masks.log 2>&1
	grep -q "^FAIL  compare_masks: layer GatPoly (5/0) changed" $(MASKS_DIR)/fault/masks.log
	grep -q "^FAIL  compare_masks: layer Metal4 (50/0) changed" $(MASKS_DIR)/fault/masks.log
	rm -f $(MASKS_DIR)/fault/broken.gds
	@echo "masks-compare-fault: PASS, the comparison named both stray layers"
