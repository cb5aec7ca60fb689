# Clock lead of each macro over its input flops at FF on the routed block, with the flow's SPEF and
# with the sign-off command's own extraction, against the clock stage's estimate; and the check on
# damaged copies. Included from the top Makefile after tools/views.mk, tests/checks.mk and
# tests/paths.mk, which set OPENROAD, CHECKS, EXPECT_FAILURE and SIGNOFF_OUT. It reads the layout
# and the sign-off output as they are and builds neither.

MACRO_LEAD_DEF ?= $(FINAL:.odb=.def)
MACRO_LEAD_SDC ?= constraints/func.sdc
MACRO_LEAD_ESTIMATE ?= $(BUILD)/cts/macro_clocks.rpt
MACRO_LEAD_MIN_PS ?= 30
MACRO_LEAD_MAX_DIFFERENCE_PS ?= 8
MACRO_LEAD_THREADS ?= 4
MACRO_LEAD_OUT = $(CHECKS)/macro_lead
MACRO_LEAD_SPEF_flow = $(FINAL:.odb=.spef)
MACRO_LEAD_SPEF_signoff = $(SIGNOFF_OUT)/parasitics/FF.spef
MACRO_LEAD_CHECK = python3 scripts/check_macro_lead.py --estimate $(MACRO_LEAD_ESTIMATE) --routed $(MACRO_LEAD_OUT)/flow_ff.rpt \
	--min-lead $(MACRO_LEAD_MIN_PS) --max-difference $(MACRO_LEAD_MAX_DIFFERENCE_PS)

.PHONY: macro-lead macro-lead-selftest

# One session for each SPEF (stem flow or signoff), remade on every call. A session that fails
# leaves no report, and the check then fails on the missing file.
$(MACRO_LEAD_OUT)/%_ff.rpt: FORCE
	@mkdir -p $(@D)
	rm -f $@
	CORNER=ff DEF_FILE=$(MACRO_LEAD_DEF) SDC_FILE=$(MACRO_LEAD_SDC) SPEF_FILE=$(MACRO_LEAD_SPEF_$*) REPORT=$@ \
		$(OPENROAD) -threads $(MACRO_LEAD_THREADS) scripts/macro_lead.tcl > $(@D)/$*_ff.log 2>&1 \
		|| { tail -n 3 $(@D)/$*_ff.log; rm -f $@; }

macro-lead: $(MACRO_LEAD_OUT)/flow_ff.rpt $(MACRO_LEAD_OUT)/signoff_ff.rpt
	$(MACRO_LEAD_CHECK) --signoff $(MACRO_LEAD_OUT)/signoff_ff.rpt 2>&1 | tee $(MACRO_LEAD_OUT)/check.log

# The sign-off extraction's report with one macro dropped, one line cut short, one macro without
# input flops, one clocked 5 ps after its flops and one 20 ps ahead of the estimate; then a
# missing report
macro-lead-selftest: $(MACRO_LEAD_OUT)/flow_ff.rpt $(MACRO_LEAD_OUT)/signoff_ff.rpt
	python3 tests/cases/damage_macro_lead.py $(MACRO_LEAD_OUT)/signoff_ff.rpt $(MACRO_LEAD_ESTIMATE) \
		$(CHECKS)/selftest/macro_lead_damaged.rpt
	$(EXPECT_FAILURE) --expect tests/cases/macro_lead_damaged.expected --log $(CHECKS)/selftest/macro_lead_damaged.log -- \
		$(MACRO_LEAD_CHECK) --signoff $(CHECKS)/selftest/macro_lead_damaged.rpt
	$(EXPECT_FAILURE) --expect tests/cases/macro_lead_missing.expected --log $(CHECKS)/selftest/macro_lead_missing.log -- \
		$(MACRO_LEAD_CHECK) --signoff $(CHECKS)/selftest/macro_lead_none.rpt
