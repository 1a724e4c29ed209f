# ============================================================================
# pin_order.mk                      Pin order by edge against release 1.5
# ============================================================================
# Included from the top Makefile after tests/release/release.mk. The
# reference is the table of release 1.4's abstract, which release 1.5's
# abstract equals pin for pin. Another outline must keep that sequence of
# pins on every edge, at places of its own.

PIN_CHECK_DIR  := $(VIEWS_DIR)/pin_order
COMPARE_PINS   := $(TIMEOUT) 60 $(PYTHON_EXE) flow/compare_pin_order.py

.PHONY: pin-order-release pin-order-placed pin-order-release-fault

# The abstract is read where make views has written it. It is not a
# prerequisite, so that this check never starts the layout.
pin-order-release: flow/compare_pin_order.py $(ABSTRACT_1_4)
	@test -f $(VIEWS_DIR)/rcu.lef \
	    || { echo "pin_order.mk: no abstract $(VIEWS_DIR)/rcu.lef; make views writes it, make pin-order-placed reads the placed DEF"; exit 1; }
	mkdir -p $(PIN_CHECK_DIR)
	$(COMPARE_PINS) --list $(PIN_CHECK_DIR)/abstract_positions.tsv $(ABSTRACT_1_4) $(VIEWS_DIR)/rcu.lef

pin-order-placed: $(PLACE_ODB) flow/compare_pin_order.py $(ABSTRACT_1_4)
	mkdir -p $(PIN_CHECK_DIR)
	$(COMPARE_PINS) --list $(PIN_CHECK_DIR)/placed_positions.tsv $(ABSTRACT_1_4) $(PLACE_DEF)

# ============================================================================
# Comparison on bad inputs
# ============================================================================

# The comparison must fail, and name the pair, on the placed DEF and on the
# abstract where it exists with in_data[3] and in_data[2] exchanged, and
# fail on a table without out_data[0], on the full table against that one,
# on a table with an unreadable pin line and on an empty layout.
PIN_FAULT_DIR  := $(PIN_CHECK_DIR)/fault
PIN_EXCHANGED  := "^compare_pin_order: exchanged: in_data\[3\] and in_data\[2\] on the west edge"

pin-order-release-fault: $(PLACE_ODB) flow/compare_pin_order.py flow/swap_pins.py $(ABSTRACT_1_4)
	rm -rf $(PIN_FAULT_DIR) && mkdir -p $(PIN_FAULT_DIR)
	$(TIMEOUT) 60 $(PYTHON_EXE) flow/swap_pins.py $(PLACE_DEF) $(PIN_FAULT_DIR)/swapped.def 'in_data[3]' 'in_data[2]'
	! cmp -s $(PLACE_DEF) $(PIN_FAULT_DIR)/swapped.def
	! $(COMPARE_PINS) $(ABSTRACT_1_4) $(PIN_FAULT_DIR)/swapped.def > $(PIN_FAULT_DIR)/swapped_def.log
	cat $(PIN_FAULT_DIR)/swapped_def.log
	grep -q $(PIN_EXCHANGED) $(PIN_FAULT_DIR)/swapped_def.log
	test $$(grep -c "^compare_pin_order: order: west edge" $(PIN_FAULT_DIR)/swapped_def.log) -eq 2
	rm -f $(PIN_FAULT_DIR)/swapped.def
	if test -f $(VIEWS_DIR)/rcu.lef; then \
	    $(TIMEOUT) 60 $(PYTHON_EXE) flow/swap_pins.py $(VIEWS_DIR)/rcu.lef $(PIN_FAULT_DIR)/swapped.lef 'in_data[3]' 'in_data[2]' \
	    && ! $(COMPARE_PINS) $(ABSTRACT_1_4) $(PIN_FAULT_DIR)/swapped.lef > $(PIN_FAULT_DIR)/swapped_lef.log \
	    && grep -E "exchanged|FAIL" $(PIN_FAULT_DIR)/swapped_lef.log \
	    && grep -q $(PIN_EXCHANGED) $(PIN_FAULT_DIR)/swapped_lef.log || exit 1; \
	else \
	    echo "pin_order.mk: no abstract $(VIEWS_DIR)/rcu.lef, its exchanged pair is not tried"; \
	fi
	awk -F '\t' '$$2 != "out_data[0]"' $(ABSTRACT_1_4) > $(PIN_FAULT_DIR)/missing.tsv
	! $(COMPARE_PINS) $(ABSTRACT_1_4) $(PIN_FAULT_DIR)/missing.tsv > $(PIN_FAULT_DIR)/missing.log
	grep -E "missing|FAIL" $(PIN_FAULT_DIR)/missing.log
	grep -q "^compare_pin_order: missing: out_data\[0\], on the west edge" $(PIN_FAULT_DIR)/missing.log
	! $(COMPARE_PINS) $(PIN_FAULT_DIR)/missing.tsv $(ABSTRACT_1_4) > $(PIN_FAULT_DIR)/extra.log
	grep -E "extra|FAIL" $(PIN_FAULT_DIR)/extra.log
	grep -q "^compare_pin_order: extra: out_data\[0\] on the west edge" $(PIN_FAULT_DIR)/extra.log
	sed 's/^\(pin\tin_tag\[0\]\t[A-Z]*\t\).*/\1/' $(ABSTRACT_1_4) > $(PIN_FAULT_DIR)/unread.tsv
	! cmp -s $(ABSTRACT_1_4) $(PIN_FAULT_DIR)/unread.tsv
	! $(COMPARE_PINS) $(ABSTRACT_1_4) $(PIN_FAULT_DIR)/unread.tsv > $(PIN_FAULT_DIR)/unread.log
	grep -E "FAIL, .*unparsed line 'pin\sin_tag\[0\]" $(PIN_FAULT_DIR)/unread.log
	: > $(PIN_FAULT_DIR)/empty.def
	! $(COMPARE_PINS) $(ABSTRACT_1_4) $(PIN_FAULT_DIR)/empty.def > $(PIN_FAULT_DIR)/empty.log
	grep -E "FAIL, .*empty.def is empty" $(PIN_FAULT_DIR)/empty.log
	@echo "pin-order-release-fault: PASS, the comparison failed on every bad input"
