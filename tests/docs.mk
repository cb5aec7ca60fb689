# Pin order and BIST macro tables of the hand-off documents, generated from the layout, and a
# derivative's comparison of its ports with a released layout.
# Included from the top Makefile after TOP, BUILD and PLACE are set. The pins and macros are
# fixed at the floorplan, so the check can run on the placed design.

PIN_REPORT ?= $(BUILD)/floorplan/pins.rpt
MACRO_REPORT ?= $(BUILD)/floorplan/floorplan.rpt
PIN_DEF ?= $(BUILD)/place/$(TOP).def
DOC_CHECKS := build/checks
# A derivative keeps its own tables: it sets the folder, and the options that add the supply
# strap table and make the files name its build and make target
PIN_ORDER_DIR ?= doc/generated
PIN_ORDER_OPTIONS ?=
PIN_ORDER = python3 scripts/pin_order.py --floorplan $(MACRO_REPORT) --rtl rtl --out-dir $(PIN_ORDER_DIR)$(if $(PIN_ORDER_OPTIONS), $(PIN_ORDER_OPTIONS))
# messages of the self-test, which name the folder
PIN_ORDER_MOVED ?= tests/cases/pin_order_moved.expected
PIN_ORDER_SWAPPED ?= tests/cases/pin_order_swapped.expected
SUPPLY_STRAPS_MOVED ?= tests/cases/supply_straps_moved.expected

.PHONY: pin-order pin-order-check pin-order-selftest supply-straps-selftest pin-sequence pin-sequence-selftest

# rewrite $(PIN_ORDER_DIR)/ from the layout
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
	python3 scripts/expect_failure.py --expect $(PIN_ORDER_MOVED) \
		--log $(DOC_CHECKS)/selftest/pin_order.log -- \
		$(PIN_ORDER) --pins $(DOC_CHECKS)/selftest/pins_moved.rpt --def $(DOC_CHECKS)/selftest/pins_moved.def --check
	python3 tests/cases/swap_pins.py $(PIN_REPORT) $(PIN_DEF) $(DOC_CHECKS)/selftest/pins_swapped.rpt \
		$(DOC_CHECKS)/selftest/pins_swapped.def
	python3 scripts/expect_failure.py --expect $(PIN_ORDER_SWAPPED) \
		--log $(DOC_CHECKS)/selftest/pin_order_swapped.log -- \
		$(PIN_ORDER) --pins $(DOC_CHECKS)/selftest/pins_swapped.rpt --def $(DOC_CHECKS)/selftest/pins_swapped.def --check

# The strap table's check on a copy of the DEF with one M8 strap of VSS moved 0.5 um north. Only
# a block whose PIN_ORDER_OPTIONS hold --supply-straps has the table.
supply-straps-selftest: $(PLACE)
	python3 tests/cases/move_strap.py $(PIN_DEF) $(DOC_CHECKS)/selftest/strap_moved.def
	python3 scripts/expect_failure.py --expect $(SUPPLY_STRAPS_MOVED) \
		--log $(DOC_CHECKS)/selftest/supply_straps.log -- \
		$(PIN_ORDER) --pins $(PIN_REPORT) --def $(DOC_CHECKS)/selftest/strap_moved.def --check

# Ports against a reference layout by edge, order along the edge, pitch within an interface,
# layer and shape size, for a block whose outline differs from the reference's. The layouts are
# built by the caller.
PIN_REFERENCE ?= $(RELEASE_DEF)
PIN_SEQUENCE_DEF ?= $(FINAL:.odb=.def)
PIN_SEQUENCE = python3 scripts/compare_pins.py --by-order --reference $(PIN_REFERENCE)
PIN_DAMAGED = $(DOC_CHECKS)/selftest/sequence

pin-sequence:
	@mkdir -p $(DOC_CHECKS)
	$(PIN_SEQUENCE) --def $(PIN_SEQUENCE_DEF) 2>&1 | tee $(DOC_CHECKS)/pin_sequence.log

# The comparison on three damaged copies. The first has dc_cmd_data[3] and [4] exchanged and
# s_axi_awvalid on M6. The second has mesh_rsp_valid on the east edge, mesh_rsp_data[5] 0.096 um
# east, no mc_cpl_valid and an added port. The third is cut off inside its pins.
pin-sequence-selftest:
	@mkdir -p $(PIN_DAMAGED)
	python3 tests/cases/swap_pins.py $(PIN_REPORT) $(PIN_SEQUENCE_DEF) $(PIN_DAMAGED)/swapped.rpt $(PIN_DAMAGED)/swapped.def
	sed -i '/^ *- s_axi_awvalid /,/;/ s/LAYER M4 /LAYER M6 /' $(PIN_DAMAGED)/swapped.def
	python3 scripts/expect_failure.py --expect tests/cases/pin_sequence_swapped.expected \
		--log $(PIN_DAMAGED)/swapped.log -- $(PIN_SEQUENCE) --def $(PIN_DAMAGED)/swapped.def
	python3 tests/cases/damage_ports.py $(PIN_SEQUENCE_DEF) $(PIN_DAMAGED)/damaged.def
	python3 scripts/expect_failure.py --expect tests/cases/pin_sequence_damaged.expected \
		--log $(PIN_DAMAGED)/damaged.log -- $(PIN_SEQUENCE) --def $(PIN_DAMAGED)/damaged.def
	sed '/^ *- s_axi_awvalid /q' $(PIN_SEQUENCE_DEF) > $(PIN_DAMAGED)/cut.def
	python3 scripts/expect_failure.py --expect tests/cases/pin_sequence_cut.expected \
		--log $(PIN_DAMAGED)/cut.log -- $(PIN_SEQUENCE) --def $(PIN_DAMAGED)/cut.def
