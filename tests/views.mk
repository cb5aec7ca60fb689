# Each read-back of the hand-off views on a damaged copy of a real view: a target passes only
# when its read-back fails with the expected messages.
# Included from the top Makefile after tools/views.mk.

VIEWS_SELFTEST := build/checks/selftest/views
EXPECT_VIEW_FAILURE = python3 scripts/expect_failure.py --expect tests/cases/$(1).expected --log $(VIEWS_SELFTEST)/$(1).log --

.PHONY: views-selftest views-selftest-lef views-selftest-liberty views-selftest-sdc views-selftest-gds

views-selftest: views-selftest-lef views-selftest-liberty views-selftest-sdc views-selftest-gds

# pin mesh_req_valid moved 1 um
views-selftest-lef: $(VIEWS)/$(TOP).lef
	python3 tests/cases/damage_view_lef.py $< $(VIEWS_SELFTEST)/moved_pin.lef
	$(call EXPECT_VIEW_FAILURE,view_lef_moved_pin) $(call readback_lef,$(VIEWS_SELFTEST)/moved_pin.lef)

# no arc or check left on mesh_req_valid in the SS view
views-selftest-liberty: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP).v $(VIEW_SEQUENTIAL)
	python3 tests/cases/damage_view_liberty.py $(VIEWS)/$(TOP)_ss.lib $(VIEWS_SELFTEST)/dropped_arcs_ss.lib
	$(call EXPECT_VIEW_FAILURE,view_liberty_dropped_arcs) \
		$(call readback_block,ss,$(VIEWS)/$(TOP).lef,$(VIEWS_SELFTEST)/dropped_arcs_ss.lib,$(VIEWS_SELFTEST))

# mesh_req_valid misspelt in the functional constraints at SS
views-selftest-sdc: $(VIEWS)/$(TOP)_func_ss.sdc $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef $(VIEW_SEQUENTIAL)
	python3 tests/cases/damage_view_sdc.py $< $(VIEWS_SELFTEST)/misspelt_port_func_ss.sdc
	$(call EXPECT_VIEW_FAILURE,view_sdc_misspelt_port) \
		$(call readback_timing,func,ss,$(VIEWS_SELFTEST)/misspelt_port_func_ss.sdc)

# one fakeram_256x64 taken out
views-selftest-gds: $(VIEWS)/$(TOP).gds
	python3 tests/cases/damage_view_gds.py $< $(VIEWS_SELFTEST)/dropped_macro.gds
	$(call EXPECT_VIEW_FAILURE,view_gds_dropped_macro) $(call readback_gds,$(VIEWS_SELFTEST)/dropped_macro.gds)
