# ============================================================================
# eco.mk                            Checks of revision 0x02's test change
# ============================================================================
# Included from the top Makefile after flow/metal_eco.mk.

ECO_TESTS      := tests/eco/cases_diff.py tests/eco/cases_faults.py tests/eco/cases_fault.sh \
                  tests/eco/bench_fault.py tests/eco/bench_fault.sh
ECO_FAULT_SRC  := build/eco/fault/src

.PHONY: eco-model-test eco-cases-diff eco-cases-diff-fault eco-bench-fault

eco-model-test: $(ECO_DESIGN)
	python3 $(ECO_SRC)/tests/model/test_model.py

# The patched copy's cases as its generator writes them, then release 1.3's
# cases against them, record by record
eco-cases-diff: $(ECO_DESIGN) $(ECO_TESTS)
	rm -rf build/eco/cases_current
	python3 $(ECO_SRC)/model/gen_cases.py --out build/eco/cases_current > build/eco/cases_current.log
	diff -r -q $(ECO_SRC)/tests/cases build/eco/cases_current
	python3 tests/eco/cases_diff.py tests/cases $(ECO_SRC)/tests/cases --model $(ECO_SRC)/model

# The comparison must fail on three bad copies of the patched cases, and
# pass on the records that revision 0x01's rule gives them
eco-cases-diff-fault: $(ECO_DESIGN) $(ECO_TESTS)
	mkdir -p build/eco
	sh tests/eco/cases_fault.sh $(ECO_SRC) build/eco/cases_fault

# The patched bench on a copy without the RTL's patch must fail in every run,
# on the new checks alone
eco-bench-fault: $(ECO_TESTS)
	PYTHON_EXE=$(PYTHON_EXE) sh tests/eco/bench_fault.sh $(ECO_FAULT_SRC) build/signoff/eco-bench-fault \
	    $(filter-out eco/rtl.patch,$(ECO_PATCHES))
