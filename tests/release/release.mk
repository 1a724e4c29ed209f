# ============================================================================
# release.mk                        Cases, abstract and netlists against releases
# ============================================================================
# Included from the top Makefile. Release 1.4 (commit 0953d4b) held
# revision 0x02 as a patch; its make eco-source writes the patched cases.
# make cases-release builds that commit's patched copy in a folder of its own
# and compares the committed cases with it record by record; make
# cases-release-fault shows the comparison failing on a copy of the
# committed cases with one record changed. Both need the repository's history.
#
# Revision 0x03 changes the power adjustment, the CINR and the ID register,
# so the cases, the netlists and the testbench's logs no longer match
# releases 1.4 and 1.6. The comparisons against them (cases-release,
# netlists-release, bench-release-compare and their faults) hold at commit
# d03a329, the last of revision 0x02, where they ran, and are left out of
# the integration run.

RELEASE_1_4    := 0953d4b
RELEASE_DIR    := build/release
RELEASE_TREE   := $(RELEASE_DIR)/tree-1.4
RELEASE_CASES  := $(RELEASE_TREE)/build/eco/src/tests/cases

.PHONY: cases-release cases-release-fault

$(RELEASE_CASES):
	rm -rf $(RELEASE_TREE) && mkdir -p $(RELEASE_TREE)
	git archive $(RELEASE_1_4) | tar -x -C $(RELEASE_TREE)
	$(MAKE) --no-print-directory -C $(RELEASE_TREE) eco-source > $(RELEASE_DIR)/eco-source.log 2>&1 \
	    || { tail -5 $(RELEASE_DIR)/eco-source.log; exit 1; }
	test -s $(RELEASE_CASES)/workload.expect.hex

cases-release: $(RELEASE_CASES)
	python3 tests/release/compare_cases.py $(RELEASE_CASES) tests/cases

# A copy of the committed cases whose second record of threshold_edge has
# its lowest bit inverted must fail the comparison
cases-release-fault: $(RELEASE_CASES)
	rm -rf $(RELEASE_DIR)/cases_fault && cp -r tests/cases $(RELEASE_DIR)/cases_fault
	python3 -c "import sys; p = sys.argv[1]; lines = open(p).read().split(); \
	    lines[2] = '%016x' % (int(lines[2], 16) ^ 1); open(p, 'w').write('\n'.join(lines) + '\n')" \
	    $(RELEASE_DIR)/cases_fault/threshold_edge.expect.hex
	! python3 tests/release/compare_cases.py $(RELEASE_CASES) $(RELEASE_DIR)/cases_fault > $(RELEASE_DIR)/cases_fault.log
	grep -E "^compare_cases: threshold_edge.expect.hex: .* 1 differ, first at record 1" $(RELEASE_DIR)/cases_fault.log
	@echo "cases-release-fault: PASS, the comparison failed on the changed record"

# ============================================================================
# Abstract against release 1.4's
# ============================================================================

# The grade's abstract must keep release 1.4's pins shape for shape, so that
# the top level keeps its routing to the block. Obstructions that move are
# listed. The table was written from release 1.4's abstract.
ABSTRACT_1_4   := tests/release/abstract_1_4.tsv

.PHONY: abstract-release abstract-release-fault

abstract-release: $(VIEWS_DIR)/rcu.lef flow/abstract_pins.py $(ABSTRACT_1_4)
	$(PYTHON_EXE) flow/abstract_pins.py compare $(ABSTRACT_1_4) $(VIEWS_DIR)/rcu.lef | tee $(VIEWS_DIR)/abstract_release.log; \
	    test $${PIPESTATUS[0]} -eq 0

# A copy of the abstract with the first pin shape moved must fail
abstract-release-fault: $(VIEWS_DIR)/rcu.lef flow/abstract_pins.py $(ABSTRACT_1_4)
	mkdir -p $(RELEASE_DIR)
	sed '0,/RECT  \([0-9.]*\) /s//RECT  1.0 /' $(VIEWS_DIR)/rcu.lef > $(RELEASE_DIR)/moved.lef
	! cmp -s $(VIEWS_DIR)/rcu.lef $(RELEASE_DIR)/moved.lef
	! $(PYTHON_EXE) flow/abstract_pins.py compare $(ABSTRACT_1_4) $(RELEASE_DIR)/moved.lef > $(RELEASE_DIR)/moved.log
	grep -E "^FAIL  abstract_pins: pin .* differs" $(RELEASE_DIR)/moved.log
	@echo "abstract-release-fault: PASS, the moved pin shape was found"

# ============================================================================
# Netlists against release 1.6's
# ============================================================================

# Both grades' synthesized netlists must stay byte-equal to release 1.6's,
# so that a change made for a derivative leaves the released grades alone.
# The sums were taken from release 1.6's netlists.
NETLISTS_1_6   := tests/release/netlists_1_6.sha256
NETLIST_FILES  := build/rcu/synth/rcu.v build/rcu_160/synth/rcu.v
NETLIST_FAULT  := $(RELEASE_DIR)/netlists_fault

.PHONY: netlists-release netlists-release-fault netlists-release-synth

netlists-release-synth:
	$(MAKE) --no-print-directory GRADE=133 OUTLINE=standard PLACE_SEED= BUILD_DIR=build/rcu build/rcu/synth/rcu.v
	$(MAKE) --no-print-directory GRADE=160 OUTLINE=standard PLACE_SEED= BUILD_DIR=build/rcu_160 build/rcu_160/synth/rcu.v

netlists-release: netlists-release-synth
	test $$(grep -cE '^[0-9a-f]{64}  build/' $(NETLISTS_1_6)) -eq 2
	sha256sum --check --strict $(NETLISTS_1_6)

# A copy of the 133 MHz netlist with one byte changed must fail the check,
# while the 160 MHz netlist beside it still passes
netlists-release-fault: netlists-release-synth
	rm -rf $(NETLIST_FAULT) && mkdir -p $(NETLIST_FAULT)/build/rcu/synth $(NETLIST_FAULT)/build/rcu_160/synth
	cp build/rcu_160/synth/rcu.v $(NETLIST_FAULT)/build/rcu_160/synth/rcu.v
	python3 -c "import sys; data = bytearray(open(sys.argv[1], 'rb').read()); data[len(data) // 2] ^= 1; \
	    open(sys.argv[2], 'wb').write(data)" build/rcu/synth/rcu.v $(NETLIST_FAULT)/build/rcu/synth/rcu.v
	! cmp -s build/rcu/synth/rcu.v $(NETLIST_FAULT)/build/rcu/synth/rcu.v
	! (cd $(NETLIST_FAULT) && sha256sum --check --strict $(abspath $(NETLISTS_1_6))) > $(NETLIST_FAULT)/check.log 2>&1
	grep -x "build/rcu/synth/rcu.v: FAILED" $(NETLIST_FAULT)/check.log
	grep -x "build/rcu_160/synth/rcu.v: OK" $(NETLIST_FAULT)/check.log
	@echo "netlists-release-fault: PASS, the check failed on the changed netlist"

# ============================================================================
# Testbench logs against release 1.6's
# ============================================================================

# Without its derivative's define the testbench must print, on the released
# RTL, the same lines in all twelve runs as release 1.6's testbench, and
# preprocess to the same text. Both benches are built in Verilator as the
# sign-off's bench check builds them.
RELEASE_1_6    := fb30656
BENCH_1_6      := $(RELEASE_DIR)/bench-1.6
BENCH_COMPARE  := $(RELEASE_DIR)/bench-compare
BENCH_THREADS  := 4

.PHONY: bench-release-compare bench-release-compare-fault

$(BENCH_1_6)/rcu_bench.sv:
	rm -rf $(BENCH_1_6) && mkdir -p $(BENCH_1_6)
	git archive $(RELEASE_1_6) tb | tar -x -C $(BENCH_1_6) --strip-components=1
	test -s $@

bench-release-compare: $(BENCH_1_6)/rcu_bench.sv
	python3 tests/release/compare_bench_logs.py $(BENCH_1_6) tb --design design.json \
	    --out $(BENCH_COMPARE) --threads $(BENCH_THREADS)

# A copy of the bench with one printed line changed must fail, in the ten
# runs that start a self-test, and in its preprocessed text
bench-release-compare-fault: $(BENCH_1_6)/rcu_bench.sv
	rm -rf $(RELEASE_DIR)/bench-fault && cp -r tb $(RELEASE_DIR)/bench-fault
	sed -i 's/memory self-tests started and/memory self-tests run and/' $(RELEASE_DIR)/bench-fault/rcu_bench.sv
	! cmp -s tb/rcu_bench.sv $(RELEASE_DIR)/bench-fault/rcu_bench.sv
	! python3 tests/release/compare_bench_logs.py $(BENCH_1_6) $(RELEASE_DIR)/bench-fault --design design.json \
	    --out $(BENCH_COMPARE) --label fault --threads $(BENCH_THREADS) > $(RELEASE_DIR)/bench-fault.log
	cat $(RELEASE_DIR)/bench-fault.log
	test $$(grep -c -E "^compare_bench_logs: test=[^ ]*: [0-9]+ and [0-9]+ lines, 2 differ" $(RELEASE_DIR)/bench-fault.log) -eq 10
	grep -E "^compare_bench_logs: rcu_bench.sv: preprocessed without defines, 2 lines differ" $(RELEASE_DIR)/bench-fault.log
	grep -E "^compare_bench_logs: FAIL, 2 of 12 runs print the same lines" $(RELEASE_DIR)/bench-fault.log
	@echo "bench-release-compare-fault: PASS, the changed line was found in 10 runs and in the text"
