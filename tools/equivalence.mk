# Equivalence of the last placed netlist against the RTL, in eqcheck
# Included from the top Makefile after the stage variables are set.

# EQUIVALENCE_DIR and EQUIVALENCE_STAGE let other makefiles name the run folder and the stage
EQUIVALENCE_DIR ?= build/eqcheck
EQUIVALENCE_STAGE ?= gplace
EQCHECK_DIR := $(EQUIVALENCE_DIR)
EQCHECK_STAGE ?= $(EQUIVALENCE_STAGE)
EQCHECK_DB := $(BUILD)/$(EQCHECK_STAGE)/$(TOP).odb
EQCHECK_WALL ?= 180

EQCHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_CELL_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
	SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
EQCHECK_MACRO_LIBS := $(EQCHECK_LIB_DIR)/fakeram_256x128.lib $(EQCHECK_LIB_DIR)/fakeram_256x64.lib
EQCHECK_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(EQCHECK_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(EQCHECK_CELL_GROUPS)))) \
	$(EQCHECK_MACRO_LIBS)

# The job lists them quoted and separated by commas
EQCHECK_COMMA := ,
EQCHECK_SPACE := $(subst ,, )
EQCHECK_LIB_LIST := $(subst $(EQCHECK_SPACE),$(EQCHECK_COMMA)$(EQCHECK_SPACE),$(patsubst %,'%',$(strip $(EQCHECK_LIBS))))

EQCHECK_SYNTH := $(EQCHECK_DIR)/synth/$(TOP).v
EQCHECK_REF := $(EQCHECK_DIR)/reference/$(TOP)_ref.v
EQCHECK_NETLIST := $(EQCHECK_DIR)/netlist/$(TOP)_no_scan_out.v

.PHONY: equivalence equivalence-routed

# Every step runs anew, since BUILD and EQCHECK_STAGE can name other flow outputs from run to run

# Synthesis with its stages must give the flow's netlist byte for byte, or the hints are not its own
$(EQCHECK_SYNTH): $(NETLIST) FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) STAGES_DIR=$(@D)/stages RTL_FILES="$(RTL)" gatesyn tools/eqcheck_stages.tcl > $(@D)/synth.log 2>&1 \
		|| { tail -n 20 $(@D)/synth.log; exit 1; }
	cmp $@ $(NETLIST)

$(EQCHECK_REF): FORCE
	@mkdir -p $(@D)
	gatesyn ref --top $(TOP) -G MQ_DEPTH=$(MQ_DEPTH) $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
		--findings $(@D)/findings.txt --threads $(THREADS) -o $@ $(RTL) 2>&1 | tee $(@D)/ref.log

$(EQCHECK_NETLIST): $(EQCHECK_DB) FORCE
	@mkdir -p $(@D)
	DB_IN=$(EQCHECK_DB) NETLIST_DIR=$(@D) laypnr -exit tools/eqcheck_netlist.tcl 2>&1 | tee $(@D)/netlist.log

# eqcheck refuses paths through the build link and inputs in its own folder, so it runs in the real
# folder with its inputs in in/
equivalence: $(EQCHECK_SYNTH) $(EQCHECK_REF) $(EQCHECK_NETLIST)
	rm -rf $(EQCHECK_DIR)/run
	mkdir -p $(EQCHECK_DIR)/run/in
	cp $(EQCHECK_REF) $(EQCHECK_REF).boxes $(EQCHECK_NETLIST) $(EQCHECK_DIR)/run/in/
	cp -r $(EQCHECK_DIR)/synth/stages $(EQCHECK_DIR)/run/in/stages
	sed -e "s|@LIBERTY_FILES@|$(EQCHECK_LIB_LIST)|" -e 's|@THREADS@|$(THREADS)|' \
		-e 's|@WALL@|$(EQCHECK_WALL)|' tools/eqcheck_job.yaml > $(EQCHECK_DIR)/run/job.yaml
	awk -F'\t' 'NF >= 6 && $$2 != "kept" && $$1 != "# source"' $(EQCHECK_DIR)/synth/stages/ladder.txt \
		> $(EQCHECK_DIR)/registers_not_kept.txt
	cd $$(realpath $(EQCHECK_DIR)/run) && eqcheck --config job.yaml 2>&1 | tee eqcheck_stdout.log

# The same proof on the routed netlist, whose chains the clock stage ordered again
equivalence-routed:
	$(MAKE) equivalence EQCHECK_STAGE=final
