# Worst slack of each interface's port paths in every sign-off mode, timed as sign-off times the
# routed block. Included from the top Makefile after tools/views.mk and tests/checks.mk. PORT_DEF may name another
# routed layout, with a PORT_OUT folder of its own; the six sessions can run in parallel (-j 6).

PORT_DEF ?= $(FINAL:.odb=.def)
PORT_OUT ?= build/checks/port_slack
PORT_TITLE ?= $(PORT_DEF)
PORT_SESSIONS := $(foreach mode,func mbist shift,$(foreach corner,ss ff,$(PORT_OUT)/$(mode)_$(corner).txt))

.PHONY: port-slack

port-slack: $(PORT_SESSIONS)
	python3 scripts/port_slack.py $(PORT_OUT) --title "$(PORT_TITLE)" --output $(PORT_OUT)/port_slack.rst

$(PORT_OUT)/$(TOP).spef: $(PORT_DEF) flow/views.tcl
	@mkdir -p $(@D)
	DEF_IN=$(PORT_DEF) VIEW=spef VIEW_DIR=$(@D) $(OPENROAD) flow/views.tcl > $(@D)/spef.log 2>&1 \
		|| { tail -20 $(@D)/spef.log; exit 1; }

# One mode at one corner (stem func_ss and so on)
$(PORT_OUT)/%.txt: $(PORT_DEF) $(PORT_OUT)/$(TOP).spef $(VIEW_SEQUENTIAL) scripts/port_slack.tcl \
		scripts/readback_kit.tcl constraints/clocks.tcl constraints/ports.tcl $(addprefix constraints/,func.sdc mbist.sdc shift.sdc)
	PORT_MODE=$(word 1,$(subst _, ,$*)) PORT_CORNER=$(word 2,$(subst _, ,$*)) PORT_DEF=$(PORT_DEF) \
		PORT_SPEF=$(PORT_OUT)/$(TOP).spef PORT_LIBERTY=$(VIEW_LIBERTY) PORT_RESULT=$@.new \
		$(OPENROAD) scripts/port_slack.tcl > $(PORT_OUT)/$*.log 2>&1 || { tail -20 $(PORT_OUT)/$*.log; exit 1; }
	mv $@.new $@

# The table on damaged copies of the sessions: one session missing, and the only mesh response
# input (mesh_rsp_ready) without a timed setup path. Then a session with no SPEF to read.
PORT_DAMAGED := $(CHECKS)/selftest/port_slack

.PHONY: port-slack-selftest

port-slack-selftest: $(PORT_SESSIONS)
	rm -rf $(PORT_DAMAGED) && mkdir -p $(PORT_DAMAGED)/missing $(PORT_DAMAGED)/untimed
	cp $(PORT_SESSIONS) $(PORT_DAMAGED)/missing/ && rm $(PORT_DAMAGED)/missing/shift_ff.txt
	$(EXPECT_FAILURE) --expect tests/cases/port_slack_missing.expected --log $(PORT_DAMAGED)/missing.log -- \
		python3 scripts/port_slack.py $(PORT_DAMAGED)/missing --title damaged --output $(PORT_DAMAGED)/missing.rst
	cp $(PORT_SESSIONS) $(PORT_DAMAGED)/untimed/
	sed -i 's/^mesh_rsp_ready input max .*/mesh_rsp_ready input max none/' $(PORT_DAMAGED)/untimed/func_ss.txt
	$(EXPECT_FAILURE) --expect tests/cases/port_slack_untimed.expected --log $(PORT_DAMAGED)/untimed.log -- \
		python3 scripts/port_slack.py $(PORT_DAMAGED)/untimed --title damaged --output $(PORT_DAMAGED)/untimed.rst
	$(EXPECT_FAILURE) --expect tests/cases/port_slack_no_spef.expected --log $(PORT_DAMAGED)/no_spef.log -- \
		env PORT_MODE=func PORT_CORNER=ss PORT_DEF=$(PORT_DEF) PORT_SPEF=$(PORT_DAMAGED)/none.spef \
		PORT_LIBERTY=$(VIEW_LIBERTY) PORT_RESULT=$(PORT_DAMAGED)/no_spef.txt $(OPENROAD) scripts/port_slack.tcl
