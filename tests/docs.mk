# Pin order and BIST macro tables of the hand-off documents, generated from the layout.
# Included from the top Makefile after TOP, BUILD and PLACE are set. The pins and macros are
# fixed at the floorplan, so the check can run on the placed design.

PIN_REPORT ?= $(BUILD)/floorplan/pins.rpt
MACRO_REPORT ?= $(BUILD)/floorplan/floorplan.rpt
PIN_DEF ?= $(BUILD)/place/$(TOP).def
DOC_CHECKS := build/checks
PIN_ORDER = python3 scripts/pin_order.py --floorplan $(MACRO_REPORT) --rtl rtl --out-dir doc/generated

.PHONY: pin-order pin-order-check pin-order-selftest

# rewrite doc/generated/ from the layout
pin-order: $(PLACE)
	$(PIN_ORDER) --pins $(PIN_REPORT) --def $(PIN_DEF)

# fails when the committed tables differ from the layout
pin-order-check: $(PLACE)
	@mkdir -p $(DOC_CHECKS)
	$(PIN_ORDER) --pins $(PIN_REPORT) --def $(PIN_DEF) --check 2>&1 | tee $(DOC_CHECKS)/pin_order.log

# the same check on damaged copies of the pin report and DEF: mesh_req_valid moved past the
# mesh response, and two bits of dc_cmd_data exchanged
pin-order-selftest: $(PLACE)
	python3 tests/cases/move_pin.py $(PIN_REPORT) $(PIN_DEF) $(DOC_CHECKS)/selftest/pins_moved.rpt \
		$(DOC_CHECKS)/selftest/pins_moved.def
	python3 scripts/expect_failure.py --expect tests/cases/pin_order_moved.expected \
		--log $(DOC_CHECKS)/selftest/pin_order.log -- \
		$(PIN_ORDER) --pins $(DOC_CHECKS)/selftest/pins_moved.rpt --def $(DOC_CHECKS)/selftest/pins_moved.def --check
	python3 tests/cases/swap_pins.py $(PIN_REPORT) $(PIN_DEF) $(DOC_CHECKS)/selftest/pins_swapped.rpt \
		$(DOC_CHECKS)/selftest/pins_swapped.def
	python3 scripts/expect_failure.py --expect tests/cases/pin_order_swapped.expected \
		--log $(DOC_CHECKS)/selftest/pin_order_swapped.log -- \
		$(PIN_ORDER) --pins $(DOC_CHECKS)/selftest/pins_swapped.rpt --def $(DOC_CHECKS)/selftest/pins_swapped.def --check
