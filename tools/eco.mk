# The fill-order ECO on release 1.1's final layout: gatesyn synthesizes the patched RTL anew,
# scripts/eco_points.py finds the change in release 1.1's synthesized and routed netlists and
# compares each with that synthesis, laypnr wires the spare cells and routes the changed nets,
# KLayout writes the GDS, and openroad times the layout before and after in every mode at both
# corners as sign-off does. Included from the top Makefile after eco/fill_order/eco.mk and tools/views.mk.

ECO_STAGE := $(ECO_BUILD)/final
ECO_POINTS := $(ECO_BUILD)/eco/points.tcl
ECO_SYNTH := $(ECO_BUILD)/synth/$(TOP).v
ECO_RESYNTH := $(ECO_BUILD)/resynth/$(TOP).v
ECO_DB := $(ECO_STAGE)/$(TOP).odb
ECO_GDS := $(ECO_STAGE)/$(TOP).gds
ECO_SLACK := $(ECO_BUILD)/slack
ECO_SLACK_SESSIONS := $(foreach when,before after,$(foreach mode,func mbist shift,\
	$(foreach corner,ss ff,$(ECO_SLACK)/$(when)/$(mode)_$(corner).txt)))
ECO_KIT_LIBERTY := $(foreach vt,LVT SLVT,$(foreach group,AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz \
	SIMPLE_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz SEQ_%_SS_nldm_220123.lib,\
	$(VIEW_KIT)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group))))

# Checks that run with BUILD set to the ECO's folder see only the layout's own rules
ifneq ($(BUILD),$(ECO_BUILD))

.PHONY: fill-order-final fill-order-slack fill-order-synth fill-order-picture

# sign-off's equivalence reference
fill-order-synth: $(ECO_SYNTH)

fill-order-final: $(ECO_SYNTH) $(ECO_DB) $(ECO_GDS) fill-order-slack

# The patched RTL synthesized anew with release 1.1's script, which the change is compared with
$(ECO_BUILD)/stamps/resynth: $(ECO_BUILD)/stamps/rtl FORCE
	$(call stamp,$(ECO_RTL) $(SDC) tools/synth.tcl,MQ_DEPTH=$(MQ_DEPTH))

$(ECO_RESYNTH): $(ECO_BUILD)/stamps/resynth
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) RTL_FILES="$(ECO_RTL)" gatesyn tools/synth.tcl 2>&1 | tee $(@D)/synth.log

# The patched RTL synthesized as an ECO: release 1.1's synthesized netlist with the same gates
# as the layout's change, compared with the new synthesis before it is written
$(ECO_SYNTH): $(NETLIST) $(ECO_RESYNTH) scripts/eco_points.py scripts/eco_netlist.py
	@mkdir -p $(@D)
	python3 scripts/eco_points.py --netlist $(NETLIST) --liberty $(ECO_KIT_LIBERTY) --reference $(ECO_RESYNTH) \
		--tcl $(@D)/points.tcl --write-netlist $@.new 2>&1 | tee $(@D)/points.log
	mv $@.new $@

$(ECO_POINTS): $(FINAL) $(ECO_RESYNTH) scripts/eco_points.py scripts/eco_netlist.py
	@mkdir -p $(@D)
	python3 scripts/eco_points.py --netlist $(FINAL:.odb=.v) --liberty $(ECO_KIT_LIBERTY) \
		--reference $(ECO_RESYNTH) --tcl $@.new 2>&1 | tee $(@D)/points.log
	mv $@.new $@

$(ECO_DB): $(ECO_POINTS) $(FINAL) flow/eco_metal.tcl flow/setup.tcl tools/pnr_hooks.tcl $(SDC)
	@mkdir -p $(@D)
	DB_IN=$(FINAL) ECO_POINTS=$(ECO_POINTS) STAGE_DIR=$(@D) $(PNR) flow/eco_metal.tcl 2>&1 | tee $(@D)/eco.log

$(ECO_GDS): $(ECO_DB) flow/gds.py
	klayout -zz -rd def_file=$(ECO_DB:.odb=.def) -rd gds_file=$@ -r flow/gds.py 2>&1 | tee $(@D)/gds.log

# Slack before and after, on openroad's extraction of each DEF, one session a mode and corner
$(ECO_SLACK)/before/$(TOP).spef: $(FINAL) flow/views.tcl
	@mkdir -p $(@D)
	DEF_IN=$(FINAL:.odb=.def) VIEW=spef VIEW_DIR=$(@D) $(OPENROAD) flow/views.tcl > $(@D)/spef.log 2>&1 \
		|| { tail -20 $(@D)/spef.log; exit 1; }

$(ECO_SLACK)/after/$(TOP).spef: $(ECO_DB) flow/views.tcl
	@mkdir -p $(@D)
	DEF_IN=$(ECO_DB:.odb=.def) VIEW=spef VIEW_DIR=$(@D) $(OPENROAD) flow/views.tcl > $(@D)/spef.log 2>&1 \
		|| { tail -20 $(@D)/spef.log; exit 1; }

define eco_slack_session
$(ECO_SLACK)/$(1)/%.txt: $(3) $(ECO_SLACK)/$(1)/$(TOP).spef $(ECO_POINTS) $(VIEW_SEQUENTIAL) scripts/eco_slack.tcl \
		scripts/readback_kit.tcl constraints/clocks.tcl constraints/ports.tcl $(addprefix constraints/,func.sdc mbist.sdc shift.sdc)
	SLACK_MODE=$$(word 1,$$(subst _, ,$$*)) SLACK_CORNER=$$(word 2,$$(subst _, ,$$*)) SLACK_DEF=$(2) \
		SLACK_SPEF=$(ECO_SLACK)/$(1)/$(TOP).spef SLACK_LIBERTY=$(VIEW_LIBERTY) ECO_POINTS=$(ECO_POINTS) \
		SLACK_RESULT=$$@.new $(OPENROAD) scripts/eco_slack.tcl > $$(@D)/$$*.log 2>&1 || { tail -20 $$(@D)/$$*.log; exit 1; }
	mv $$@.new $$@
endef
$(eval $(call eco_slack_session,before,$(FINAL:.odb=.def),$(FINAL)))
$(eval $(call eco_slack_session,after,$(ECO_DB:.odb=.def),$(ECO_DB)))

# The part of the die round the spares that the ECO used, marked, as runs/ shows it
ECO_PICTURE := $(ECO_STAGE)/$(TOP)_spares.png
fill-order-picture: $(ECO_PICTURE)
$(ECO_PICTURE): $(ECO_DB) flow/picture.tcl scripts/mark_picture.py
	DEF_IN=$(ECO_DB:.odb=.def) PICTURE_MARK=$(ECO_STAGE)/spares_used.txt PICTURE=$(@:.png=_large.png) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl 2>&1 | tee $(@D)/picture.log
	python3 scripts/mark_picture.py $(@:.png=_large.png) $(@:.png=_large.png).marks $(@:.png=_marked.png)
	convert $(@:.png=_marked.png) -resize 900x -colors 64 $@

fill-order-slack: $(ECO_SLACK_SESSIONS)
	python3 scripts/eco_slack_table.py $(ECO_SLACK) --output $(ECO_STAGE)/slack.rst

endif
