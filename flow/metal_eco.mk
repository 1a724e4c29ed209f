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
