# Tool invocations of the flow stages: gatesyn synthesizes, laypnr floorplans, places, builds
# the clock trees, routes and makes the hold ECO, KLayout writes the GDS, openroad extracts the
# ECO's parasitics and draws the picture, and ImageMagick scales it down

PNR := laypnr -exit

# laypnr's own commands and options for the stages past placement
export PNR_HOOKS := tools/pnr_hooks.tcl

$(NETLIST): $(BUILD)/stamps/synth
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) RTL_FILES="$(RTL)" gatesyn tools/synth.tcl 2>&1 | tee $(@D)/synth.log

$(FLOORPLAN): $(BUILD)/stamps/floorplan
	@mkdir -p $(@D)
	NETLIST=$(NETLIST) STAGE_DIR=$(@D) $(PNR) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(GPLACE): $(BUILD)/stamps/gplace
	@mkdir -p $(@D)
	DB_IN=$(FLOORPLAN) STAGE_DIR=$(@D) PLACE_STEP=global $(PNR) flow/place.tcl 2>&1 | tee $(@D)/gplace.log

$(PLACE): $(BUILD)/stamps/place
	@mkdir -p $(@D)
	DB_IN=$(GPLACE) STAGE_DIR=$(@D) PLACE_STEP=legal $(PNR) flow/place.tcl 2>&1 | tee $(@D)/place.log

$(CTS): $(BUILD)/stamps/cts
	@mkdir -p $(@D)
	DB_IN=$(PLACE) STAGE_DIR=$(@D) $(PNR) flow/clock.tcl 2>&1 | tee $(@D)/cts.log

$(GROUTE): $(BUILD)/stamps/groute
	@mkdir -p $(@D)
	DB_IN=$(CTS) STAGE_DIR=$(@D) ROUTE_STEP=global $(PNR) flow/route.tcl 2>&1 | tee $(@D)/groute.log

$(ROUTE): $(BUILD)/stamps/route
	@mkdir -p $(@D)
	DB_IN=$(GROUTE) STAGE_DIR=$(@D) ROUTE_STEP=detailed $(PNR) flow/route.tcl 2>&1 | tee $(@D)/route.log

# The ECO is timed on openroad's extraction of the DEF before and after it, since the router
# cannot read openroad's database and sign-off extracts the same way
$(ECO): $(BUILD)/stamps/eco
	@mkdir -p $(@D)/start
	DEF_IN=$(ROUTE:.odb=.def) VIEW=spef VIEW_DIR=$(@D)/start openroad -no_init -no_splash -exit flow/views.tcl \
		2>&1 | tee $(@D)/start/spef.log
	DB_IN=$(ROUTE) SPEF_IN=$(@D)/start/$(TOP).spef STAGE_DIR=$(@D) ECO_STEP=repair $(PNR) flow/eco.tcl \
		2>&1 | tee $(@D)/eco.log
	DEF_IN=$(@D)/$(TOP).def VIEW=spef VIEW_DIR=$(@D) openroad -no_init -no_splash -exit flow/views.tcl \
		2>&1 | tee $(@D)/spef.log
	DB_IN=$@ SPEF_IN=$(@D)/$(TOP).spef STAGE_DIR=$(@D) ECO_STEP=report $(PNR) flow/eco.tcl \
		2>&1 | tee $(@D)/eco_report.log

$(FINAL): $(BUILD)/stamps/final
	@mkdir -p $(@D)
	DB_IN=$(ECO) STAGE_DIR=$(@D) $(PNR) flow/final.tcl 2>&1 | tee $(@D)/final.log

$(GDS): $(BUILD)/stamps/gds
	klayout -zz -rd def_file=$(FINAL:.odb=.def) -rd gds_file=$@ -r flow/gds.py 2>&1 | tee $(@D)/gds.log

$(PICTURE): $(BUILD)/stamps/picture
	DEF_IN=$(PLACE:.odb=.def) PICTURE=$(@:.png=_large.png) QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
		flow/picture.tcl 2>&1 | tee $(@D)/picture.log
	convert $(@:.png=_large.png) -resize 900x -colors 32 $@

# The routed picture, from the final DEF, as runs/routed.png shows it
$(ROUTED_PICTURE): $(FINAL)
	DEF_IN=$(FINAL:.odb=.def) PICTURE=$(@:.png=_large.png) QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
		flow/picture.tcl 2>&1 | tee $(@D)/picture.log
	convert $(@:.png=_large.png) -resize 900x -colors 32 $@

ci-flow: $(GPLACE)
	DB_IN=$(GPLACE) $(PNR) flow/checks.tcl 2>&1 | tee $(BUILD)/gplace/checks.log
