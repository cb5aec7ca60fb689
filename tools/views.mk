# Hand-off views of the routed block, each written in a session of its own: the abstract and
# the Liberty views by laypnr, the parasitics and the constraints by openroad from the routed
# DEF, as sign-off reads the block. Each view is then read back as its user would read it.
# Included from the top Makefile after the stage variables are set.

VIEWS ?= $(BUILD)/views
VIEW_RUN := $(VIEWS)/run
VIEW_MODES := func mbist shift
VIEW_CORNERS := ss ff tt
VIEW_SDC_CORNERS := ss ff
FINAL_DEF := $(FINAL:.odb=.def)
FINAL_NETLIST := $(FINAL:.odb=.v)
TIMING_VIEW_SDC := $(VIEW_RUN)/func_without_drivers.sdc
VIEW_KIT := $(FLOW_HOME)/platforms/asap7
VIEW_LIBERTY := $(VIEW_RUN)/liberty
VIEW_SEQUENTIAL := $(foreach vt,LVT SLVT,$(foreach corner,SS FF,$(VIEW_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
OPENROAD := openroad -no_init -no_splash -exit

VIEW_SDC_FILES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_SDC_CORNERS),$(TOP)_$(mode)_$(corner).sdc))
VIEW_FILES := $(TOP).gds $(TOP).lef $(TOP).v $(TOP).spef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib) \
	$(VIEW_SDC_FILES)

# Sign-off's output on this same layout, whose slack the constraints must reproduce
SIGNOFF_OUT ?= build/signoff/$(TOP)

READBACK := $(VIEWS)/readback

# Read-back command lines, also run on damaged copies by the self-tests:
# readback_lef LEF; readback_block CORNER,LEF,LIBERTY,WORK; readback_timing MODE,CORNER,SDC; readback_gds GDS
readback_lef = python3 scripts/readback_lef.py --lef $(1) --def $(FINAL_DEF)
readback_block = env READBACK_CORNER=$(1) READBACK_LIBERTY=$(VIEW_LIBERTY) READBACK_BLOCK_LEF=$(2) \
	READBACK_BLOCK_LIBERTY=$(3) READBACK_NETLIST=$(VIEWS)/$(TOP).v READBACK_UNUSED=scripts/readback_unused_ports.txt \
	READBACK_WORK=$(4) $(OPENROAD) scripts/readback_block.tcl
readback_timing = env READBACK_MODE=$(1) READBACK_CORNER=$(2) READBACK_SDC=$(3) READBACK_NETLIST=$(VIEWS)/$(TOP).v \
	READBACK_SPEF=$(VIEWS)/$(TOP).spef READBACK_LIBERTY=$(VIEW_LIBERTY) READBACK_DEF=$(FINAL_DEF) \
	SIGNOFF_OUT=$(SIGNOFF_OUT) $(OPENROAD) scripts/readback_timing.tcl
readback_gds = python3 scripts/readback_gds.py --gds $(1) --def $(FINAL_DEF) \
	--macro-lef $(VIEW_KIT)/lef/fakeram_256x128.lef $(VIEW_KIT)/lef/fakeram_256x64.lef
READBACK_RESULTS := $(READBACK)/lef.pass $(foreach corner,$(VIEW_SDC_CORNERS),$(READBACK)/block_$(corner).pass) \
	$(patsubst $(TOP)_%.sdc,$(READBACK)/timing_%.pass,$(VIEW_SDC_FILES)) $(READBACK)/gds.pass

.PHONY: views readback

views: $(VIEWS)/MANIFEST $(READBACK_RESULTS)

readback: $(READBACK_RESULTS)

$(VIEW_RUN) $(VIEW_LIBERTY) $(READBACK):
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

$(VIEWS)/$(TOP).spef: $(FINAL) flow/views.tcl | $(VIEW_RUN)
	DEF_IN=$(FINAL_DEF) VIEW=spef VIEW_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEW_RUN)/spef.log

$(VIEWS)/$(TOP).lef: $(FINAL) flow/views.tcl flow/setup.tcl | $(VIEW_RUN)
	DB_IN=$(FINAL) VIEW=lef VIEW_DIR=$(VIEWS) $(PNR) flow/views.tcl 2>&1 | tee $(VIEW_RUN)/lef.log

# OpenSTA passes no clock through a clock gate whose test enable is held at 1 while its GCLK arc
# carries the enable condition, and shift mode holds it at 1. The copies drop that condition,
# so that the registers behind the gates stay timed and count in the mean clock arrival.
$(VIEW_LIBERTY)/%: $(VIEW_KIT)/lib/NLDM/% | $(VIEW_LIBERTY)
	awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational/ { previous = $$0; next } \
		{ print; previous = $$0 }' $< > $@
	test $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $@) -lt $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $<)

# One session for each mode and corner (stem func_ss and so on)
$(VIEWS)/$(TOP)_%.sdc: $(FINAL) $(VIEWS)/$(TOP).spef $(VIEW_SEQUENTIAL) $(addprefix constraints/,$(addsuffix .sdc,$(VIEW_MODES))) \
		constraints/clocks.tcl constraints/ports.tcl flow/views.tcl | $(VIEW_RUN)
	DEF_IN=$(FINAL_DEF) VIEW=sdc VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
		VIEW_LIBERTY=$(VIEW_LIBERTY) VIEW_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEW_RUN)/sdc_$*.log

# The functional constraints with clocks.tcl and ports.tcl written in place and the drivers
# taken out
$(TIMING_VIEW_SDC): constraints/func.sdc constraints/clocks.tcl constraints/ports.tcl | $(VIEW_RUN)
	awk '$$1 == "source" && $$2 ~ /^constraints\// { \
			while ((status = (getline line < $$2)) > 0) print line; if (status < 0) exit 1; close($$2); next } \
		{ print }' $< | grep -v '^set_driving_cell' > $@

$(VIEWS)/$(TOP)_%.lib: $(FINAL) $(VIEWS)/$(TOP).spef $(TIMING_VIEW_SDC) flow/timing_view.tcl | $(VIEW_RUN)
	DB_IN=$(FINAL) SPEF_IN=$(VIEWS)/$(TOP).spef VIEW_CORNER=$* VIEW_SDC=$(TIMING_VIEW_SDC) VIEW_DIR=$(VIEWS) \
		$(PNR) flow/timing_view.tcl 2>&1 | tee $(VIEW_RUN)/lib_$*.log

# Read-backs: the abstract's pins against the routed DEF
$(READBACK)/lef.pass: $(VIEWS)/$(TOP).lef $(FINAL_DEF) scripts/readback_lef.py | $(READBACK)
	$(call readback_lef,$<) 2>&1 | tee $(@:.pass=.log)
	touch $@

# the abstract and the Liberty view of one corner, linked under a top and timed by the port budgets
$(READBACK)/block_%.pass: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP).v $(VIEW_SEQUENTIAL) \
		constraints/func.sdc constraints/clocks.tcl constraints/ports.tcl scripts/readback_block.tcl \
		scripts/readback_kit.tcl scripts/readback_unused_ports.txt | $(READBACK)
	$(call readback_block,$*,$(VIEWS)/$(TOP).lef,$(VIEWS)/$(TOP)_$*.lib,$(READBACK)) 2>&1 | tee $(@:.pass=.log)
	touch $@

# one mode's constraints on the netlist and the parasitics, at one corner, against sign-off
$(READBACK)/timing_%.pass: $(VIEWS)/$(TOP)_%.sdc $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef $(VIEW_SEQUENTIAL) \
		scripts/readback_timing.tcl scripts/readback_kit.tcl $(wildcard $(SIGNOFF_OUT)/report.json) | $(READBACK)
	$(call readback_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$<) 2>&1 | tee $(@:.pass=.log)
	touch $@

# the layout's top cell, outline and macros against the routed DEF
$(READBACK)/gds.pass: $(VIEWS)/$(TOP).gds $(FINAL_DEF) scripts/readback_gds.py | $(READBACK)
	$(call readback_gds,$<) 2>&1 | tee $(@:.pass=.log)
	touch $@
