# Worst paths of a sign-off output with their class, and the script on its bad input.
# Included from the top Makefile after tests/checks.mk, which sets CHECKS and EXPECT_FAILURE.

SIGNOFF_OUT ?= build/signoff/europa_tag

.PHONY: worst-paths worst-paths-selftest

worst-paths:
	@mkdir -p $(CHECKS)
	python3 scripts/worst_paths.py $(SIGNOFF_OUT) --output $(CHECKS)/worst_paths.rst

# One mode only, with an unreadable path, a path to a register the RTL does not have,
# a group of three paths and no hold report
worst-paths-selftest:
	$(EXPECT_FAILURE) --expect tests/cases/worst_paths_bad.expected --log $(CHECKS)/selftest/worst_paths.log -- \
		python3 scripts/worst_paths.py tests/cases/worst_paths_bad --modes func

checks-selftest: worst-paths-selftest

# Worst setup path of each class at SS with its stages and routed wire length, in func and mbist,
# timed as sign-off times the routed block: on openroad's extraction of the routed DEF, as the
# port slack is; and the table on a damaged copy of the sessions
PATH_WIRES_DEF ?= $(FINAL:.odb=.def)
PATH_WIRES_OUT ?= $(CHECKS)/path_wires
PATH_WIRES_SPEF = $(PATH_WIRES_OUT)/$(TOP).spef
PATH_WIRES_ENDPOINTS ?= 3000
PATH_WIRES_MODES := func mbist
.PHONY: path-wires path-wires-selftest
$(PATH_WIRES_SPEF): $(PATH_WIRES_DEF) flow/views.tcl
	@mkdir -p $(@D)
	DEF_IN=$(PATH_WIRES_DEF) VIEW=spef VIEW_DIR=$(@D) $(OPENROAD) flow/views.tcl > $(@D)/spef.log 2>&1 \
		|| { tail -20 $(@D)/spef.log; exit 1; }

# one session a mode, so that they can run side by side
PATH_WIRES_SESSIONS := $(foreach mode,$(PATH_WIRES_MODES),$(PATH_WIRES_OUT)/$(mode).txt)
$(PATH_WIRES_OUT)/%.txt: $(VIEW_SEQUENTIAL) $(PATH_WIRES_SPEF) scripts/path_wires.tcl scripts/readback_kit.tcl \
		constraints/clocks.tcl constraints/ports.tcl constraints/%.sdc
	WIRE_MODE=$* WIRE_DEF=$(PATH_WIRES_DEF) WIRE_SPEF=$(PATH_WIRES_SPEF) WIRE_LIBERTY=$(VIEW_LIBERTY) \
		WIRE_ENDPOINTS=$(PATH_WIRES_ENDPOINTS) WIRE_RESULT=$@.new \
		$(OPENROAD) scripts/path_wires.tcl > $(PATH_WIRES_OUT)/$*.log 2>&1 || { tail -20 $(PATH_WIRES_OUT)/$*.log; exit 1; }
	mv $@.new $@

path-wires: $(PATH_WIRES_SESSIONS)
	python3 scripts/path_wires.py $(PATH_WIRES_OUT) --def $(PATH_WIRES_DEF) --modes $(PATH_WIRES_MODES) \
		--title " ($(PATH_WIRES_DEF))" \
		--output $(PATH_WIRES_OUT)/path_wires.rst

# the func session with one line cut short and one path to a register that the RTL does not have
path-wires-selftest: $(PATH_WIRES_OUT)/func.txt
	rm -rf $(CHECKS)/selftest/path_wires && mkdir -p $(CHECKS)/selftest/path_wires
	awk 'NR == 2 { NF = 5 } NR == 3 { $$4 = "u_nowhere.flop"; $$5 = "cell"; $$6 = "u_nowhere.flop"; $$7 = "cell"; $$8 = "D" } { print }' $(PATH_WIRES_OUT)/func.txt \
		> $(CHECKS)/selftest/path_wires/func.txt
	$(EXPECT_FAILURE) --expect tests/cases/path_wires_bad.expected --log $(CHECKS)/selftest/path_wires.log -- \
		python3 scripts/path_wires.py $(CHECKS)/selftest/path_wires --def $(PATH_WIRES_DEF) --modes func
	sed -i 2d $(CHECKS)/selftest/path_wires/func.txt
	$(EXPECT_FAILURE) --expect tests/cases/path_wires_unclassed.expected --log $(CHECKS)/selftest/path_wires_unclassed.log -- \
		python3 scripts/path_wires.py $(CHECKS)/selftest/path_wires --def $(PATH_WIRES_DEF) --modes func
