# Tool invocations of the flow stages: gatesyn synthesizes, laypnr floorplans, places, builds
# the clock trees and routes, KLayout writes the GDS, openroad draws the picture and ImageMagick
# scales it down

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

$(FINAL): $(BUILD)/stamps/final
	@mkdir -p $(@D)
	DB_IN=$(ROUTE) STAGE_DIR=$(@D) $(PNR) flow/final.tcl 2>&1 | tee $(@D)/final.log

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
