# The 1.0 GHz grade's low-power variant: the grade's RTL with a clock gate on each of the 16
# macros, built through every stage at the grade's clocks on the same outline, pins and macro
# placement, in build/1g_lp. Included from the top Makefile after the grade.

LP_BUILD := build/1g_lp
LP_CONFIG := signoff/europa_tag_1g_lp.toml
# The grade's clocks, and the clock stage's setting that keeps each macro on its own gate and
# puts the gates' clock pins on the macro tree
LP_TIMING := $(GRADE_1G_TIMING) MACRO_CLOCK_GATES=1
LP_THREADS := 8
# The variant and its compact derivative hold setup at SS to +50 ps; the ECO's timer reads the
# worst path 0.2 ps above sign-off's, so it repairs to 55
LP_ECO := ECO_SETUP_MARGIN_PS=55
LP_MAKE = $(MAKE) BUILD=$(LP_BUILD) RTL="$(LP_RTL)" THREADS=$(LP_THREADS) $(LP_TIMING) $(LP_ECO)

# The variant's RTL: a copy of rtl/, with grades/1g_lp/*.patch applied on top in name order. It
# is remade whenever rtl/ or a patch changes.
LP_DIR := grades/1g_lp
LP_RTL_DIR := $(LP_BUILD)/rtl
LP_PATCHES := $(sort $(wildcard $(LP_DIR)/*.patch))
LP_RTL := $(patsubst rtl/%,$(LP_RTL_DIR)/%,$(BASE_RTL))

.PHONY: 1g-lp-rtl
1g-lp-rtl: $(LP_BUILD)/stamps/rtl

$(LP_BUILD)/stamps/rtl: $(BASE_RTL) $(LP_PATCHES)
	rm -rf $(LP_RTL_DIR) && mkdir -p $(LP_RTL_DIR) $(@D)
	cp $(BASE_RTL) $(LP_RTL_DIR)/
	for patch in $(LP_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(LP_BUILD) < $$patch || exit 1; \
	done
	touch $@

# Any flow stage of the variant: make 1g-lp-place, make 1g-lp-gds, ...
1g-lp-%: 1g-lp-rtl
	$(LP_MAKE) $*

# The variant's lock, design and bench groups, which CI runs
.PHONY: 1g-lp-bench
1g-lp-bench: 1g-lp-rtl
	signoff run $(LP_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/1g_lp_bench

# Sign-off of the variant, outside CI: every stage of the variant from this checkout to GDS, the
# whole sign-off command on the variant's configuration, the hand-off views in build/1g_lp/views
# read back against its results, then the project's own checks on the variant's layout with the
# check of macro clock activity, and its ports against the 900 MHz grade's final layout. Every part
# runs even when an earlier one fails, and the target fails if any did.
LP_NAME := europa_tag_1g_lp
LP_SIGNOFF_OUT := build/signoff/$(LP_NAME)
LP_CHECKS := build/checks/1g_lp
# The variant's figures are in the record (runs/signoff.csv), so the command compares with them;
# LP_RECORD=--record writes them again
LP_RECORD ?=
LP_SETTINGS = CHECKS=$(LP_CHECKS) DOC_CHECKS=$(LP_CHECKS) SIGNOFF_OUT=$(LP_SIGNOFF_OUT) \
	XCHECK=$(LP_CHECKS)/xcheck PORT_OUT=$(LP_CHECKS)/port_slack GATESIM=build/gatesim/1g_lp \
	EQUIVALENCE_DIR=$(LP_BUILD)/equivalence VIEWS_SELFTEST=$(LP_CHECKS)/selftest/views BENCH_PERIOD_NS=1.0
LP_FINAL_DEF := $(LP_BUILD)/final/$(TOP).def

.PHONY: signoff-1g-lp 1g-lp-signoff 1g-lp-views 1g-lp-checks 1g-lp-pin-positions 1g-lp-pin-positions-selftest

signoff-1g-lp:
	failed=; \
	for part in 1g-lp-gds 1g-lp-signoff 1g-lp-views 1g-lp-checks 1g-lp-pin-positions 1g-lp-pin-positions-selftest; do \
		$(MAKE) -k $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "low-power variant sign-off failed in:$$failed"; exit 1; fi

1g-lp-signoff: 1g-lp-rtl
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) $(LP_RECORD)

1g-lp-views: 1g-lp-rtl
	$(LP_MAKE) $(LP_SETTINGS) views views-selftest

# the grade's checks (clock, floorplan, Vt, pin order, spares, scan shift and March C- on the
# routed netlist, equivalence with the variant's RTL, hold cells, port slack, four-state, worst
# paths, path wires), the macro clock activity of the workload on the routed netlist, and each
# macro's clock lead over its input flops on the routed layout
1g-lp-checks: 1g-lp-rtl 1g-lp-ungated-layout
	$(LP_MAKE) -k $(LP_SETTINGS) signoff-checks path-wires path-wires-selftest macro-activity macro-activity-selftest \
		macro-lead macro-lead-selftest \
		UNGATED_NETLIST=$(GRADE_1G_BUILD)/final/$(TOP).v

# The activity check's self-test runs on the grade's routed netlist, whose macros are clocked in
# every cycle; it is built first if needed
.PHONY: 1g-lp-ungated-layout
1g-lp-ungated-layout:
	$(MAKE) 1g-final

# Every port against the 900 MHz grade's final layout, as for the grade
1g-lp-pin-positions: 1g-release-layout
	@mkdir -p $(LP_CHECKS)
	python3 scripts/compare_pins.py --reference $(RELEASE_DEF) --def $(LP_FINAL_DEF) 2>&1 \
		| tee $(LP_CHECKS)/pin_positions.log

1g-lp-pin-positions-selftest: 1g-release-layout
	@mkdir -p $(LP_CHECKS)/selftest
	python3 tests/cases/move_pin.py $(LP_BUILD)/floorplan/pins.rpt $(LP_FINAL_DEF) \
		$(LP_CHECKS)/selftest/pins_moved.rpt $(LP_CHECKS)/selftest/pins_moved.def
	sed -i '/^ *- s_axi_awvalid /,/;/ s/LAYER M4 /LAYER M6 /' $(LP_CHECKS)/selftest/pins_moved.def
	python3 scripts/expect_failure.py --expect tests/cases/pin_positions_moved.expected \
		--log $(LP_CHECKS)/selftest/pin_positions.log -- \
		python3 scripts/compare_pins.py --reference $(RELEASE_DEF) --def $(LP_CHECKS)/selftest/pins_moved.def
