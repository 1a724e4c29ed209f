# ============================================================================
# grades.mk                         Speed grades of the block
# ============================================================================

GRADE          ?= 133
# Outline: standard (the requirements' frozen outline of both grades),
# compact (the derivative rcu_compact of the 133 MHz grade) or ct512 (the
# one-table derivative rcu_ct512, which also has a design of its own)
OUTLINE        ?= standard

ifeq ($(GRADE),133)
FUNC_PERIOD    := 7.5
GRADE_NAME     := rcu
else ifeq ($(GRADE),160)
FUNC_PERIOD    := 6.25
GRADE_NAME     := rcu_160
else
$(error grades.mk: GRADE is 133 or 160, not "$(GRADE)")
endif

ifeq ($(OUTLINE),compact)
ifneq ($(GRADE),133)
$(error grades.mk: the compact outline is a derivative of the 133 MHz grade, not of GRADE=$(GRADE))
endif
GRADE_NAME     := rcu_compact
# Same RTL at the same period: the compact takes the 133 MHz grade's
# netlist and port trace.
SOURCE_DIR     := build/rcu
OUTLINE_TCL    := flow/outline_compact.tcl
FILL_PLAN      := compact
else ifeq ($(OUTLINE),ct512)
ifneq ($(GRADE),133)
$(error grades.mk: the one-table derivative runs at the 133 MHz grade's period, not at GRADE=$(GRADE))
endif
GRADE_NAME     := rcu_ct512
# The code table in one memory of 512 words, selected by the design
# description's define, so the derivative has a netlist of its own.
DESIGN_JSON    := designs/rcu_ct512.json
SOURCE_OUTLINE := ct512
TABLE_MEMORY   := RM_IHPSG13_1P_512x64_c2_bm_bist
OUTLINE_TCL    := flow/outline_ct512.tcl
FILL_PLAN      := compact
# Synthesis keeps the reset pipeline's border. Without it the derivative's
# netlist merged the test-mode bypass into the loads of rst_early_n, past
# the case analysis on test_mode, and timed rst_n into out_valid and
# in_ready at the port's budget.
KEEP_MODULES   := rcu_reset_sync
else ifneq ($(OUTLINE),standard)
$(error grades.mk: OUTLINE is standard, compact or ct512, not "$(OUTLINE)")
endif

# A placement drawn with another seed than the placer's default, for
# measuring how far a result moves with the draw, such as PLACE_SEED=2. Such
# a layout gets build folders of its own.
PLACE_SEED     ?=
LAYOUT_NAME    := $(GRADE_NAME)$(if $(PLACE_SEED),_seed$(PLACE_SEED))

BUILD_DIR      ?= build/$(LAYOUT_NAME)
VIEWS_DIR      ?= build/views/$(LAYOUT_NAME)
SCAN_DIR       ?= build/scan/$(LAYOUT_NAME)
SIGNOFF_OUT    ?= build/signoff/$(LAYOUT_NAME)
CONFIG         := signoff/$(GRADE_NAME).toml
ifneq ($(PLACE_SEED),)
SOURCE_DIR     ?= build/$(GRADE_NAME)
endif
SOURCE_DIR     ?= $(BUILD_DIR)
# The outline whose build makes the netlist and port trace: the standard
# one's for the compact outline, each design's own for another draw
SOURCE_OUTLINE ?= standard
FILL_PLAN      ?= standard
KEEP_MODULES   ?=

# The func constraints read the period from the environment, the layout
# settings the outline and the seed.
export FUNC_PERIOD OUTLINE PLACE_SEED

# The grade's settings that the stages read besides their files, kept as a
# file whose content changes only with them, so that a stage's stamp
# follows a change of period.
GRADE_FILE     := $(BUILD_DIR)/grade.txt

$(GRADE_FILE): FORCE
	@mkdir -p $(dir $@)
	@printf 'GRADE=%s\nFUNC_PERIOD=%s\n' '$(GRADE)' '$(FUNC_PERIOD)' > $@.new
	@$(if $(OUTLINE_TCL),printf 'OUTLINE=%s\n' '$(OUTLINE)' >> $@.new)
	@$(if $(KEEP_MODULES),printf 'KEEP_MODULES=%s\n' '$(KEEP_MODULES)' >> $@.new)
	@$(if $(PLACE_SEED),printf 'PLACE_SEED=%s\n' '$(PLACE_SEED)' >> $@.new)
	@if [ -f $@ ] && cmp -s $@ $@.new; then rm -f $@.new; else mv -f $@.new $@; fi
