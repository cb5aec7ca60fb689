# Europa-TAG implementation flow

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := europa_tag
BUILD ?= build/flow
THREADS ?= 4
MQ_DEPTH ?= 12
SDC ?= constraints/europa_tag.sdc
# the scripts that the constraints source
SDC_DEPS := $(SDC) constraints/clocks.tcl constraints/ports.tcl
RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The grades copy rtl/ itself, since their checks run make again with RTL set to the copy
BASE_RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The 900 MHz grade's layout, built at the thread count of its sign-off runs; the other grades'
# ports are compared with its final DEF
RELEASE_BUILD := build/flow
RELEASE_THREADS := 8
RELEASE_DEF := $(RELEASE_BUILD)/final/$(TOP).def

NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN := $(BUILD)/floorplan/$(TOP).odb
GPLACE := $(BUILD)/gplace/$(TOP).odb
PLACE := $(BUILD)/place/$(TOP).odb
PICTURE := $(BUILD)/place/$(TOP).png
ROUTED_PICTURE := $(BUILD)/final/$(TOP).png
CTS := $(BUILD)/cts/$(TOP).odb
GROUTE := $(BUILD)/grt/$(TOP).odb
ROUTE := $(BUILD)/route/$(TOP).odb
ECO := $(BUILD)/eco/$(TOP).odb
FINAL := $(BUILD)/final/$(TOP).odb
GDS := $(BUILD)/final/$(TOP).gds

export THREADS MQ_DEPTH
export SDC_FILE := $(SDC)

# The speed grade's clock periods, port delays and asynchronous bound in ps, read by the
# constraint scripts; unset, they are the 900 MHz grade's. MACRO_CLOCK_GATES, read by the clock
# stage, is the low-power variant's: the macros stay on their own clock gates. CORE_SITES,
# CORE_ROWS and CHANNEL_UM, read by the floorplan, are the compact derivative's outline and
# channels, and SHARED_GATE_LEAVES, read by the clock stage, its clock gates that share a leaf.
# ECO_SETUP_MARGIN_PS, read by the hold ECO, is the variant's: setup repaired to that margin on
# the routed block. Unset, the stages are the released ones. Those that are set join every stage's settings, so a
# grade's build never takes another's stages.
GRADE_VARIABLES := CORE_PERIOD_PS AXI_PERIOD_PS SHIFT_PERIOD_PS ASYNC_BOUND_PS MESH_DELAY_PS CHANNEL_DELAY_PS AXI_DELAY_PS \
	MACRO_CLOCK_GATES CORE_SITES CORE_ROWS CHANNEL_UM SHARED_GATE_LEAVES ECO_SETUP_MARGIN_PS
export $(GRADE_VARIABLES)
GRADE_SETTINGS := $(strip $(foreach variable,$(GRADE_VARIABLES),$(if $($(variable)),$(variable)=$($(variable)))))

.PHONY: synth floorplan gplace place picture routed-picture cts groute route eco final gds ci-flow FORCE
synth: $(NETLIST)
floorplan: $(FLOORPLAN)
gplace: $(GPLACE)
place: $(PLACE)
picture: $(PICTURE)
routed-picture: $(ROUTED_PICTURE)
cts: $(CTS)
groute: $(GROUTE)
route: $(ROUTE)
eco: $(ECO)
final: $(FINAL)
gds: $(GDS)

# A stage reruns when the content of its inputs or its settings change, not their dates:
# $(call stamp,FILES,SETTINGS) rewrites the stamp only when their hash changes
# Parallel makes may check the same stamp at once, so each writes a file of its own and renames it.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)$(if $(GRADE_SETTINGS), $(GRADE_SETTINGS))'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; echo "$(@F): inputs changed"; fi
endef

FLOW_SCRIPTS := flow/setup.tcl flow/scan.tcl

$(BUILD)/stamps/synth: FORCE
	$(call stamp,$(RTL) $(SDC_DEPS) tools/synth.tcl,MQ_DEPTH=$(MQ_DEPTH))

$(BUILD)/stamps/floorplan: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(SDC_DEPS) $(FLOW_SCRIPTS) flow/floorplan.tcl,THREADS=$(THREADS))

$(BUILD)/stamps/gplace: $(FLOORPLAN) FORCE
	$(call stamp,$(FLOORPLAN:.odb=.def) $(SDC_DEPS) $(FLOW_SCRIPTS) flow/place.tcl,THREADS=$(THREADS))

$(BUILD)/stamps/place: $(GPLACE) FORCE
	$(call stamp,$(GPLACE:.odb=.def) $(SDC_DEPS) $(FLOW_SCRIPTS) flow/place.tcl flow/spares.tcl,THREADS=$(THREADS))

$(BUILD)/stamps/picture: $(PLACE) FORCE
	$(call stamp,$(PLACE:.odb=.def) flow/picture.tcl,)

$(BUILD)/stamps/cts: $(PLACE) FORCE
	$(call stamp,$(PLACE:.odb=.def) $(SDC_DEPS) flow/setup.tcl flow/scan.tcl tools/pnr_hooks.tcl flow/clock.tcl,THREADS=$(THREADS))

$(BUILD)/stamps/groute: $(CTS) FORCE
	$(call stamp,$(CTS:.odb=.def) $(SDC_DEPS) flow/setup.tcl tools/pnr_hooks.tcl flow/route.tcl,THREADS=$(THREADS))

$(BUILD)/stamps/route: $(GROUTE) FORCE
	$(call stamp,$(GROUTE:.odb=.def) $(SDC_DEPS) flow/setup.tcl tools/pnr_hooks.tcl flow/route.tcl,THREADS=$(THREADS))

$(BUILD)/stamps/eco: $(ROUTE) FORCE
	$(call stamp,$(ROUTE:.odb=.def) $(SDC_DEPS) flow/setup.tcl tools/pnr_hooks.tcl flow/eco.tcl flow/views.tcl,THREADS=$(THREADS))

$(BUILD)/stamps/final: $(ECO) FORCE
	$(call stamp,$(ECO:.odb=.def) $(SDC_DEPS) flow/setup.tcl tools/pnr_hooks.tcl flow/final.tcl,THREADS=$(THREADS))

$(BUILD)/stamps/gds: $(FINAL) FORCE
	$(call stamp,$(FINAL:.odb=.def) flow/gds.py,)

include tools/tools.mk
include tools/views.mk
include tools/equivalence.mk
include tools/xcheck.mk
include tests/checks.mk
include tests/paths.mk
include tests/docs.mk
include tests/views.mk
include tests/ports.mk
include tests/power.mk
include tests/lead.mk
include tools/gatesim.mk
include tools/macro_activity.mk
include model/model.mk
include grades/1g/grade.mk
include grades/1g_lp/variant.mk
include grades/1g_lp_compact/compact.mk

# Sign-off command: the function checks on the RTL, and the early checks on the placed design
SIGNOFF_CONFIG := signoff/europa_tag.toml
SIGNOFF_JOBS ?= 8
CI_OUT := build/ci

.PHONY: bench mutants coverage early model-test ci signoff signoff-checks \
	signoff-clock signoff-floorplan signoff-spares signoff-scan signoff-bist signoff-equivalence

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/coverage

early: $(PLACE)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE:.odb=.def) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early

model-test:
	python3 -m pytest -q tests/test_model.py

# The continuous-integration sequence, in order
# The lock, design and bench groups of the 1.0 GHz grade, its low-power variant and the compact
# derivative run beside the 900 MHz grade's; the derivative is placed and checked early
ci:
	$(MAKE) 1g-rtl 1g-lp-rtl
	$(MAKE) -j 4 -O bench 1g-bench 1g-lp-bench 1g-lp-compact-bench SIGNOFF_JOBS=4
	$(MAKE) mutants coverage
	$(MAKE) ci-flow
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) floorplan-check vt-check floorplan-selftest-placed spares-check spares-selftest spares-list-selftest
	$(MAKE) pin-order-check pin-order-selftest
	$(MAKE) checks-selftest
	$(MAKE) xcheck xcheck-selftest
	$(MAKE) scan-sim bist-sim scan-sim-selftest bist-sim-selftest NETLIST_SIM=$(PLACE:.odb=.v)
	$(MAKE) 1g-lp-compact-ci
	$(MAKE) model-test

# Sign-off of the 900 MHz grade, outside CI: every stage from this checkout to GDS at the grade's
# thread count, the whole sign-off command, the hand-off views read back against its results,
# then the project's own checks on the routed block. Every part runs even when an earlier one
# fails, and the target fails if any did. RECORD=--record writes the figures to the record
# (runs/signoff.csv) again; unset, the command compares with them.
RECORD ?=
RELEASE_MAKE = $(MAKE) BUILD=$(RELEASE_BUILD) RTL="$(BASE_RTL)" THREADS=$(RELEASE_THREADS)

.PHONY: release-signoff
signoff:
	failed=; \
	for part in gds release-signoff views views-selftest signoff-checks; do \
		$(RELEASE_MAKE) -k $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "900 MHz sign-off failed in:$$failed"; exit 1; fi

release-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(RECORD)

signoff-checks: signoff-clock signoff-floorplan signoff-spares signoff-scan signoff-bist signoff-equivalence hold-cells \
	port-slack port-slack-selftest \
	xcheck worst-paths

signoff-clock:
	$(MAKE) clock-check CLOCK_DEF=$(FINAL:.odb=.def) CLOCK_SPEF=$(FINAL:.odb=.spef)

signoff-floorplan:
	$(MAKE) floorplan-check vt-check PLACED_DEF=$(FINAL:.odb=.def)
	$(MAKE) pin-order-check PIN_DEF=$(FINAL:.odb=.def)

signoff-spares:
	$(MAKE) spares-check spares-selftest SPARES_DEF=$(FINAL:.odb=.def)

signoff-scan:
	$(MAKE) scan-sim NETLIST_SIM=$(FINAL:.odb=.v) SCAN_RECORD=$(BUILD)/cts/scan_chains.rpt

signoff-bist:
	$(MAKE) bist-sim NETLIST_SIM=$(FINAL:.odb=.v)

# The chains are ordered again after the clock tree, so the routed netlist is proved again
signoff-equivalence:
	$(MAKE) equivalence-routed
