# Macro clock activity of the workload on a netlist, in poppy with the kit's cell models
# Included from the top Makefile after tools/gatesim.mk, whose netlist, folder and command it uses.

MACRO_ACTIVITY := $(GATESIM)/activity
MACRO_ACTIVITY_BENCH := tb/europa_tag_tb_pkg.sv tb/europa_tag_scoreboard_pkg.sv tb/europa_tag_tb.sv tb/macro_clock_monitor.sv
# the workload's core period as sign-off runs it for the 1.0 GHz grade and its variant
MACRO_ACTIVITY_PERIOD_NS ?= $(or $(BENCH_PERIOD_NS),1)
MACRO_ACTIVITY_PLUSARGS = +test=workload +period_ns=$(MACRO_ACTIVITY_PERIOD_NS)
# a netlist whose macros are clocked in every cycle: release 1.3's routed block
UNGATED_NETLIST ?= build/1g/final/$(TOP).v
UNGATED_ACTIVITY := $(MACRO_ACTIVITY)/selftest

.PHONY: macro-activity macro-activity-selftest

# $(call macro_activity_run,CELLS,NETLIST,FOLDER): the workload run, its exit status handed to the check
define macro_activity_run
	@mkdir -p $(3)
	rm -f $(3)/workload.log $(3)/workload.status
	status=0; $(GATESIM_SIM) --top europa_tag_tb $(MACRO_ACTIVITY_PLUSARGS) $(1) $(GATESIM_MACROS) $(2) \
		$(MACRO_ACTIVITY_BENCH) > $(3)/workload.log 2>&1 || status=$$?; \
	echo "workload run exit $$status, log $(3)/workload.log"; echo $$status > $(3)/workload.status
endef

macro-activity: $(GATESIM_CELLS)
	$(call macro_activity_run,$(GATESIM_CELLS),$(NETLIST_SIM),$(MACRO_ACTIVITY))
	python3 scripts/check_macro_activity.py --status $(MACRO_ACTIVITY)/workload.status $(MACRO_ACTIVITY)/workload.log \
		2>&1 | tee $(MACRO_ACTIVITY)/check.log

# Every macro of the ungated netlist has an edge in each cycle, so each must show edges without an access
macro-activity-selftest:
	python3 scripts/gatesim_cells.py --out $(UNGATED_ACTIVITY)/cells.v $(UNGATED_NETLIST)
	$(call macro_activity_run,$(UNGATED_ACTIVITY)/cells.v,$(UNGATED_NETLIST),$(UNGATED_ACTIVITY))
	python3 scripts/expect_failure.py --expect tests/cases/macro_activity_ungated.expected \
		--log $(UNGATED_ACTIVITY)/check.log -- \
		python3 scripts/check_macro_activity.py --status $(UNGATED_ACTIVITY)/workload.status $(UNGATED_ACTIVITY)/workload.log
