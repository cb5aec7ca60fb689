# Hand-off views of the routed block, each written by laypnr in a session of its own
# Included from the top Makefile after the stage variables are set.

VIEWS ?= $(BUILD)/views
VIEW_RUN := $(VIEWS)/run
VIEW_MODES := func mbist shift
VIEW_CORNERS := ss ff tt
FINAL_SPEF := $(FINAL:.odb=.spef)
FINAL_NETLIST := $(FINAL:.odb=.v)
TIMING_VIEW_SDC := $(VIEW_RUN)/func_without_drivers.sdc

VIEW_FILES := $(TOP).gds $(TOP).lef $(TOP).v $(TOP).spef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc)

.PHONY: views

views: $(VIEWS)/MANIFEST

$(VIEW_RUN):
	mkdir -p $@

$(VIEWS)/MANIFEST: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	cd $(VIEWS) && for file in $(VIEW_FILES); do \
		printf '%-24s %10d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
	done > $(@F)
	cat $@

$(VIEWS)/$(TOP).gds: $(GDS) | $(VIEW_RUN)
	cp $< $@

$(VIEWS)/$(TOP).v: $(FINAL) | $(VIEW_RUN)
	cp $(FINAL_NETLIST) $@

$(VIEWS)/$(TOP).spef: $(FINAL) | $(VIEW_RUN)
	cp $(FINAL_SPEF) $@

$(VIEWS)/$(TOP).lef: $(FINAL) flow/views.tcl flow/setup.tcl | $(VIEW_RUN)
	DB_IN=$(FINAL) VIEW=lef VIEW_DIR=$(VIEWS) $(PNR) flow/views.tcl 2>&1 | tee $(VIEW_RUN)/lef.log

$(VIEWS)/$(TOP)_%.sdc: constraints/%.sdc $(FINAL) constraints/clocks.tcl constraints/ports.tcl flow/views.tcl \
		flow/setup.tcl | $(VIEW_RUN)
	DB_IN=$(FINAL) SPEF_IN=$(FINAL_SPEF) VIEW=$* VIEW_DIR=$(VIEWS) $(PNR) flow/views.tcl 2>&1 \
		| tee $(VIEW_RUN)/sdc_$*.log

# The functional constraints with clocks.tcl and ports.tcl written in place and the drivers
# taken out
$(TIMING_VIEW_SDC): constraints/func.sdc constraints/clocks.tcl constraints/ports.tcl | $(VIEW_RUN)
	awk '$$1 == "source" && $$2 ~ /^constraints\// { \
			while ((status = (getline line < $$2)) > 0) print line; if (status < 0) exit 1; close($$2); next } \
		{ print }' $< | grep -v '^set_driving_cell' > $@

$(VIEWS)/$(TOP)_%.lib: $(FINAL) $(TIMING_VIEW_SDC) flow/timing_view.tcl | $(VIEW_RUN)
	DB_IN=$(FINAL) SPEF_IN=$(FINAL_SPEF) VIEW_CORNER=$* VIEW_SDC=$(TIMING_VIEW_SDC) VIEW_DIR=$(VIEWS) \
		$(PNR) flow/timing_view.tcl 2>&1 | tee $(VIEW_RUN)/lib_$*.log
