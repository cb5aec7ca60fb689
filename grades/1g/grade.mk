# The 1.0 GHz grade of europa_tag: the 900 MHz grade's RTL built through every stage at a
# 1.000 ns core clock and a 2.000 ns AXI4-Lite clock, on the same outline and pins, in build/1g.
# Included from the top Makefile.

GRADE_1G_BUILD := build/1g
GRADE_1G_CONFIG := signoff/europa_tag_1g.toml
# the grade's clocks; the neighbours' port delays stay the 900 MHz grade's, and the bound on the
# asynchronous inputs follows the core period
GRADE_1G_TIMING := CORE_PERIOD_PS=1000 AXI_PERIOD_PS=2000
# pinned, since the placer and router repeat exactly only at a fixed thread count
GRADE_1G_THREADS := 8
GRADE_1G_MAKE = $(MAKE) BUILD=$(GRADE_1G_BUILD) RTL="$(GRADE_1G_RTL)" THREADS=$(GRADE_1G_THREADS) $(GRADE_1G_TIMING)

# The grade's RTL: a copy of rtl/, with the grade's own timing patches, grades/1g/*.patch,
# applied on top in name order. It is remade whenever rtl/ or a patch changes.
GRADE_1G_DIR := grades/1g
GRADE_1G_RTL_DIR := $(GRADE_1G_BUILD)/rtl
GRADE_1G_PATCHES := $(sort $(wildcard $(GRADE_1G_DIR)/*.patch))
GRADE_1G_RTL := $(patsubst rtl/%,$(GRADE_1G_RTL_DIR)/%,$(BASE_RTL))

.PHONY: 1g-rtl
1g-rtl: $(GRADE_1G_BUILD)/stamps/rtl

$(GRADE_1G_BUILD)/stamps/rtl: $(BASE_RTL) $(GRADE_1G_PATCHES)
	rm -rf $(GRADE_1G_RTL_DIR) && mkdir -p $(GRADE_1G_RTL_DIR) $(@D)
	cp $(BASE_RTL) $(GRADE_1G_RTL_DIR)/
	for patch in $(GRADE_1G_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(GRADE_1G_BUILD) < $$patch || exit 1; \
	done
	touch $@

# Any flow stage of the grade: make 1g-place, make 1g-gds, ...
1g-%: 1g-rtl
	$(GRADE_1G_MAKE) $*

# The grade's lock, design and bench groups, which CI runs
.PHONY: 1g-bench
1g-bench: 1g-rtl
	signoff run $(GRADE_1G_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/1g_bench

# Sign-off of the grade, outside CI: every stage of the grade from this checkout to GDS, the whole
# sign-off command on the grade's configuration, the hand-off views in build/1g/views read back
# against its results, then the project's own checks on the grade's layout, and its ports
# against the 900 MHz grade's final layout. Every part runs even when an earlier one fails, and the
# target fails if any did.
GRADE_1G_NAME := europa_tag_1g
GRADE_1G_SIGNOFF_OUT := build/signoff/$(GRADE_1G_NAME)
GRADE_1G_CHECKS := build/checks/1g
# The grade's figures are in the record (runs/signoff.csv) since its first sign-off, so the
# command compares with them; GRADE_1G_RECORD=--record writes them again
GRADE_1G_RECORD ?=
GRADE_1G_SETTINGS = CHECKS=$(GRADE_1G_CHECKS) DOC_CHECKS=$(GRADE_1G_CHECKS) SIGNOFF_OUT=$(GRADE_1G_SIGNOFF_OUT) \
	XCHECK=$(GRADE_1G_CHECKS)/xcheck PORT_OUT=$(GRADE_1G_CHECKS)/port_slack GATESIM=build/gatesim/1g \
	EQUIVALENCE_DIR=$(GRADE_1G_BUILD)/equivalence VIEWS_SELFTEST=$(GRADE_1G_CHECKS)/selftest/views BENCH_PERIOD_NS=1.0
GRADE_1G_FINAL_DEF := $(GRADE_1G_BUILD)/final/$(TOP).def

.PHONY: signoff-1g 1g-signoff 1g-views 1g-checks 1g-pin-positions 1g-pin-positions-selftest

signoff-1g:
	failed=; \
	for part in 1g-gds 1g-signoff 1g-views 1g-checks 1g-pin-positions 1g-pin-positions-selftest; do \
		$(MAKE) -k $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "1.0 GHz grade sign-off failed in:$$failed"; exit 1; fi

1g-signoff: 1g-rtl
	signoff run $(GRADE_1G_CONFIG) -j $(SIGNOFF_JOBS) $(GRADE_1G_RECORD)

1g-views: 1g-rtl
	$(GRADE_1G_MAKE) $(GRADE_1G_SETTINGS) views views-selftest

# clock, floorplan, Vt, pin order, spares, scan shift and March C- on the routed netlist, the
# routed netlist's equivalence with the grade's RTL, hold cells, port slack, four-state, worst
# paths, and the worst path of each class with its stages and wire length
1g-checks: 1g-rtl
	$(GRADE_1G_MAKE) -k $(GRADE_1G_SETTINGS) signoff-checks path-wires path-wires-selftest

# Every port's layer, shape, location and orientation against the 900 MHz grade's final layout,
# and the same comparison on a copy with mesh_req_valid moved and s_axi_awvalid on another layer.
# The 900 MHz layout is built first if needed, at the thread count of its sign-off runs, since at
# another count its stages would be redone to another layout.
.PHONY: 1g-release-layout
1g-release-layout:
	$(MAKE) BUILD=$(RELEASE_BUILD) RTL="$(BASE_RTL)" THREADS=$(RELEASE_THREADS) gds

1g-pin-positions: 1g-release-layout
	@mkdir -p $(GRADE_1G_CHECKS)
	python3 scripts/compare_pins.py --reference $(RELEASE_DEF) --def $(GRADE_1G_FINAL_DEF) 2>&1 \
		| tee $(GRADE_1G_CHECKS)/pin_positions.log

1g-pin-positions-selftest: 1g-release-layout
	@mkdir -p $(GRADE_1G_CHECKS)/selftest
	python3 tests/cases/move_pin.py $(GRADE_1G_BUILD)/floorplan/pins.rpt $(GRADE_1G_FINAL_DEF) \
		$(GRADE_1G_CHECKS)/selftest/pins_moved.rpt $(GRADE_1G_CHECKS)/selftest/pins_moved.def
	sed -i '/^ *- s_axi_awvalid /,/;/ s/LAYER M4 /LAYER M6 /' $(GRADE_1G_CHECKS)/selftest/pins_moved.def
	python3 scripts/expect_failure.py --expect tests/cases/pin_positions_moved.expected \
		--log $(GRADE_1G_CHECKS)/selftest/pin_positions.log -- \
		python3 scripts/compare_pins.py --reference $(RELEASE_DEF) --def $(GRADE_1G_CHECKS)/selftest/pins_moved.def
