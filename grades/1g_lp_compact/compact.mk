# The low-power variant on a compact outline: the variant's RTL, clocks, modes and clock scheme,
# built through every stage on a die 12% smaller, in build/1g_lp_compact. Included from the top
# Makefile after the variant, whose patched RTL it builds.

CP_BUILD := build/1g_lp_compact
CP_CONFIG := signoff/europa_tag_1g_lp_compact.toml
CP_DIR := grades/1g_lp_compact
# The outline in whole sites and rows and the channels in front of the macro pins (the plan's
# section "Compact outline (low-power variant)"), and the clock stage's setting that puts clock
# gates whose flops shift into each other's on one leaf of the tree
CP_OUTLINE := CORE_SITES=4274 CORE_ROWS=608 CHANNEL_UM=9 SHARED_GATE_LEAVES=1
CP_TIMING := $(LP_TIMING) $(CP_OUTLINE)
CP_THREADS := 8
# The derivative's own pin, macro-corner and supply strap tables, with their self-tests' messages
CP_TABLES = PIN_ORDER_DIR=$(CP_DIR)/generated \
	PIN_ORDER_OPTIONS="--supply-straps --header-build $(CP_BUILD) --header-target 1g-lp-compact-pin-order" \
	PIN_ORDER_MOVED=tests/cases/pin_order_compact_moved.expected \
	PIN_ORDER_SWAPPED=tests/cases/pin_order_compact_swapped.expected
CP_MAKE = $(MAKE) BUILD=$(CP_BUILD) RTL="$(LP_RTL)" THREADS=$(CP_THREADS) $(CP_TIMING) $(CP_TABLES) $(LP_ECO)

# Any flow stage of the derivative: make 1g-lp-compact-place, make 1g-lp-compact-gds, ...
1g-lp-compact-%: 1g-lp-rtl
	$(CP_MAKE) $*

# The derivative's lock, design and bench groups, which CI runs
.PHONY: 1g-lp-compact-bench 1g-lp-compact-early
1g-lp-compact-bench: 1g-lp-rtl
	signoff run $(CP_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/1g_lp_compact_bench

# The early checks on the placed derivative
1g-lp-compact-early: 1g-lp-compact-place
	signoff run $(CP_CONFIG) --early $(CP_BUILD)/place/$(TOP).def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/1g_lp_compact_early

# Sign-off of the derivative, outside CI: every stage from this checkout to GDS, the whole
# sign-off command on the derivative's configuration, the hand-off views read back, the project's
# checks on its layout held to its own targets and tables, and its ports against the 900 MHz grade's
# final layout by edge, order, pitch and layer. Every part runs even when an earlier one fails,
# and the target fails if any did.
CP_NAME := europa_tag_1g_lp_compact
CP_SIGNOFF_OUT := build/signoff/$(CP_NAME)
CP_CHECKS := build/checks/1g_lp_compact
# The derivative's figures are in the record (runs/signoff.csv), so the command compares with
# them; CP_RECORD=--record writes them again
CP_RECORD ?=
# The floorplan check's targets: the die, the starting utilization and the channels
CP_FLOORPLAN_TARGETS := --die 232.956 166.320 --utilization 60.4 --channel 9
CP_SETTINGS = CHECKS=$(CP_CHECKS) DOC_CHECKS=$(CP_CHECKS) SIGNOFF_OUT=$(CP_SIGNOFF_OUT) \
	XCHECK=$(CP_CHECKS)/xcheck PORT_OUT=$(CP_CHECKS)/port_slack GATESIM=build/gatesim/1g_lp_compact \
	EQUIVALENCE_DIR=$(CP_BUILD)/equivalence VIEWS_SELFTEST=$(CP_CHECKS)/selftest/views BENCH_PERIOD_NS=1.0 \
	FLOORPLAN_TARGETS="$(CP_FLOORPLAN_TARGETS)" FLOORPLAN_DAMAGED_EXPECTED=tests/cases/floorplan_compact_damaged.expected

.PHONY: signoff-1g-lp-compact 1g-lp-compact-signoff 1g-lp-compact-views 1g-lp-compact-checks \
	1g-lp-compact-floorplan-selftests 1g-lp-compact-tables 1g-lp-compact-pin-sequence 1g-lp-compact-ci

signoff-1g-lp-compact:
	failed=; \
	for part in 1g-lp-compact-gds 1g-lp-compact-signoff 1g-lp-compact-views 1g-lp-compact-checks \
		1g-lp-compact-floorplan-selftests 1g-lp-compact-tables 1g-lp-compact-pin-sequence; do \
		$(MAKE) -k $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "compact derivative sign-off failed in:$$failed"; exit 1; fi

1g-lp-compact-signoff: 1g-lp-rtl
	signoff run $(CP_CONFIG) -j $(SIGNOFF_JOBS) $(CP_RECORD)

1g-lp-compact-views: 1g-lp-rtl
	$(CP_MAKE) $(CP_SETTINGS) views views-selftest

# The variant's checks on the derivative's layout: clock, floorplan against the derivative's
# targets, Vt, pin order against its own tables, spares, scan shift and March C- on the routed
# netlist, equivalence, hold cells, port slack, four-state, worst paths, path wires, macro clock
# activity and each macro's lead over its input flops
1g-lp-compact-checks: 1g-lp-rtl 1g-lp-ungated-layout
	$(CP_MAKE) -k $(CP_SETTINGS) signoff-checks path-wires path-wires-selftest macro-activity macro-activity-selftest \
		macro-lead macro-lead-selftest UNGATED_NETLIST=$(GRADE_1G_BUILD)/final/$(TOP).v

# The floorplan check on bad inputs for the derivative: its damaged placed DEF, the low-power
# variant's placed layout (a die at the released outline), the check's own bad case, and the
# derivative held to the released targets. The variant's placement is built first if needed.
1g-lp-compact-floorplan-selftests: 1g-lp-rtl
	$(CP_MAKE) $(CP_SETTINGS) floorplan-selftest-placed
	$(MAKE) 1g-lp-place
	$(CP_MAKE) $(CP_SETTINGS) floorplan-selftest-outline \
		OUTLINE_DEF=$(LP_BUILD)/place/$(TOP).def OUTLINE_NETLIST=$(LP_BUILD)/synth/$(TOP).v \
		OUTLINE_EXPECTED=tests/cases/floorplan_compact_on_released.expected
	$(CP_MAKE) $(CP_SETTINGS) floorplan-selftest-outline \
		OUTLINE_DEF=tests/cases/floorplan_bad/placed.def OUTLINE_NETLIST=tests/cases/floorplan_bad/synth.v \
		OUTLINE_FLOW=tests/cases/floorplan_bad/flow.tcl OUTLINE_EXPECTED=tests/cases/floorplan_bad_compact.expected
	$(CP_MAKE) CHECKS=$(CP_CHECKS) FLOORPLAN_TARGETS= floorplan-selftest-outline \
		OUTLINE_DEF=$(CP_BUILD)/place/$(TOP).def OUTLINE_NETLIST=$(CP_BUILD)/synth/$(TOP).v \
		OUTLINE_EXPECTED=tests/cases/floorplan_released_on_compact.expected

# The derivative's tables against its layout, and on copies with a pin moved, two pins swapped
# and a strap moved
1g-lp-compact-tables: 1g-lp-rtl
	$(CP_MAKE) DOC_CHECKS=$(CP_CHECKS) pin-order-check pin-order-selftest supply-straps-selftest

# Every port against the 900 MHz grade's final layout by edge, order, pitch within an interface and
# layer, and the same comparison on damaged copies. Release 1.2's layout is built first if needed.
1g-lp-compact-pin-sequence: 1g-release-layout 1g-lp-compact-final
	$(CP_MAKE) DOC_CHECKS=$(CP_CHECKS) pin-sequence pin-sequence-selftest

# CI: the derivative placed, its floorplan check against its targets and the early checks
1g-lp-compact-ci: 1g-lp-compact-place
	$(CP_MAKE) $(CP_SETTINGS) floorplan-check
	$(MAKE) 1g-lp-compact-early
