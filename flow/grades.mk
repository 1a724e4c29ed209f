# ============================================================================
# grades.mk                         Speed grades of the block
# ============================================================================

GRADE          ?= 133

ifeq ($(GRADE),133)
FUNC_PERIOD    := 7.5
GRADE_NAME     := rcu
else ifeq ($(GRADE),160)
FUNC_PERIOD    := 6.25
GRADE_NAME     := rcu_160
else
$(error grades.mk: GRADE is 133 or 160, not "$(GRADE)")
endif

BUILD_DIR      ?= build/$(GRADE_NAME)
VIEWS_DIR      ?= build/views/$(GRADE_NAME)
SCAN_DIR       ?= build/scan/$(GRADE_NAME)
SIGNOFF_OUT    ?= build/signoff/$(GRADE_NAME)
CONFIG         := signoff/$(GRADE_NAME).toml

# The func constraints read the period from the environment.
export FUNC_PERIOD

# The grade's settings that the stages read besides their files, kept as a
# file whose content changes only with them, so that a stage's stamp
# follows a change of period.
GRADE_FILE     := $(BUILD_DIR)/grade.txt

$(GRADE_FILE): FORCE
	@mkdir -p $(dir $@)
	@printf 'GRADE=%s\nFUNC_PERIOD=%s\n' '$(GRADE)' '$(FUNC_PERIOD)' > $@.new
	@if [ -f $@ ] && cmp -s $@ $@.new; then rm -f $@.new; else mv -f $@.new $@; fi
