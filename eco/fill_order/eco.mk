# Release 1.2: the fill-order change, applied to a copy of release 1.1's RTL

ECO_NAME := fill_order
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := build/$(ECO_NAME)
ECO_RTL_DIR := $(ECO_BUILD)/rtl
ECO_CONFIG := signoff/europa_tag_$(ECO_NAME).toml

# The copy is listed from rtl/ itself, because the checks below run make again with RTL set to it
ECO_BASE_RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ECO_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(ECO_BASE_RTL))

.PHONY: eco-rtl eco-bench
eco-rtl: $(ECO_BUILD)/stamps/rtl

# the copy is remade whenever release 1.1's RTL or the patch changes
$(ECO_BUILD)/stamps/rtl: $(ECO_BASE_RTL) $(ECO_DIR)/tag_cmd.patch
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_RTL_DIR) $(@D)
	cp $(ECO_BASE_RTL) $(ECO_RTL_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_BUILD) < $(ECO_DIR)/tag_cmd.patch
	touch $@

eco-bench: eco-rtl
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/eco_bench

.PHONY: fill-order-signoff

# The whole sign-off of the ECO layout, its figures recorded
fill-order-signoff:
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record

# Project checks on the ECO layout
#
# The ECO stage writes only the final layout, so each check runs make again with BUILD set to the
# ECO build and with the stamps of the final and GDS stages and the placed database taken as made
# (-o). Nothing of release 1.1 is rebuilt there. The floorplan, pin report, synthesized netlist
# and scan stitch record stay release 1.1's, since the ECO changes wiring only.
ECO_FINAL := $(ECO_BUILD)/final
ECO_DEF := $(ECO_FINAL)/$(TOP).def
ECO_USED_SPARES := $(ECO_FINAL)/spares_used.txt
ECO_OUTPUTS := $(addprefix $(ECO_FINAL)/$(TOP).,odb def v spef gds) $(ECO_USED_SPARES)
ECO_CHECKS := build/checks/$(ECO_NAME)
ECO_SIGNOFF_OUT := build/signoff/europa_tag_$(ECO_NAME)
ECO_KEEP := $(ECO_BUILD)/stamps/final $(ECO_BUILD)/stamps/gds $(ECO_BUILD)/place/$(TOP).odb
ECO_SETTINGS = $(addprefix -o ,$(ECO_KEEP)) BUILD=$(ECO_BUILD) CHECKS=$(ECO_CHECKS) \
	USED_SPARES=$(ECO_USED_SPARES) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

.PHONY: fill-order-outputs fill-order-views fill-order-checks fill-order-clock fill-order-floorplan \
	fill-order-spares fill-order-scan fill-order-bist fill-order-equivalence fill-order-hold-cells \
	fill-order-port-slack fill-order-xcheck fill-order-worst-paths

# A missing output would send make to the flow's own final stage, so it fails here first
fill-order-outputs:
	@missing=; for file in $(ECO_OUTPUTS); do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "ECO layout incomplete, missing:$$missing"; exit 1; fi

# The hand-off views, read back against the sign-off output of the ECO configuration
fill-order-views: fill-order-outputs
	$(MAKE) $(ECO_SETTINGS) views views-selftest VIEWS_SELFTEST=$(ECO_CHECKS)/selftest/views

fill-order-checks: fill-order-clock fill-order-floorplan fill-order-spares fill-order-scan fill-order-bist \
	fill-order-equivalence fill-order-hold-cells fill-order-port-slack fill-order-xcheck fill-order-worst-paths

fill-order-clock: fill-order-outputs
	$(MAKE) $(ECO_SETTINGS) clock-check CLOCK_DEF=$(ECO_DEF) CLOCK_SPEF=$(ECO_FINAL)/$(TOP).spef

fill-order-floorplan: fill-order-outputs
	$(MAKE) $(ECO_SETTINGS) floorplan-check vt-check PLACED_DEF=$(ECO_DEF) NETLIST=$(NETLIST)
	$(MAKE) $(ECO_SETTINGS) pin-order-check PIN_DEF=$(ECO_DEF) PIN_REPORT=$(BUILD)/floorplan/pins.rpt \
		MACRO_REPORT=$(BUILD)/floorplan/floorplan.rpt DOC_CHECKS=$(ECO_CHECKS)

fill-order-spares: fill-order-outputs
	$(MAKE) $(ECO_SETTINGS) spares-check spares-selftest spares-dropped-selftest SPARES_DEF=$(ECO_DEF)

fill-order-scan: fill-order-outputs
	$(MAKE) $(ECO_SETTINGS) scan-sim NETLIST_SIM=$(ECO_FINAL)/$(TOP).v SCAN_RECORD=$(BUILD)/cts/scan_chains.rpt \
		GATESIM=build/gatesim/$(ECO_NAME)

fill-order-bist: fill-order-outputs
	$(MAKE) $(ECO_SETTINGS) bist-sim NETLIST_SIM=$(ECO_FINAL)/$(TOP).v GATESIM=build/gatesim/$(ECO_NAME)

# The routed netlist against the patched RTL, guided by the stages of its new synthesis (the
# netlist that sign-off takes as reference is release 1.1's synthesis with the change's gates)
fill-order-equivalence: fill-order-outputs fill-order-synth
	$(MAKE) $(ECO_SETTINGS) equivalence EQUIVALENCE_STAGE=final EQUIVALENCE_DIR=$(ECO_BUILD)/equivalence \
		RTL="$(ECO_RTL)" NETLIST=$(ECO_RESYNTH)

fill-order-hold-cells: fill-order-outputs
	$(MAKE) $(ECO_SETTINGS) hold-cells HOLD_DEF=$(ECO_DEF) HOLD_SPEF=$(ECO_FINAL)/$(TOP).spef

fill-order-port-slack: fill-order-outputs
	$(MAKE) $(ECO_SETTINGS) port-slack port-slack-selftest PORT_DEF=$(ECO_DEF) PORT_OUT=$(ECO_CHECKS)/port_slack

fill-order-xcheck: eco-rtl
	$(MAKE) $(ECO_SETTINGS) xcheck RTL="$(ECO_RTL)" XCHECK=$(ECO_CHECKS)/xcheck

fill-order-worst-paths:
	$(MAKE) $(ECO_SETTINGS) worst-paths
