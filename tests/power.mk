# Power of a sign-off run by part of the block, and the table on a damaged copy of its power check.
# Included from the top Makefile after tests/checks.mk, which sets CHECKS and EXPECT_FAILURE.

POWER_SIGNOFF ?= build/signoff/europa_tag_1g
POWER_LIMITS ?= signoff/europa_tag_1g.toml
POWER_NETLIST ?= build/1g/final/$(TOP).v
# a second run shown beside the first, with its own netlist and, if they differ, its own limits
POWER_AGAINST ?=
POWER_AGAINST_LIMITS ?= $(POWER_LIMITS)
POWER_AGAINST_NETLIST ?=
POWER_OUTPUT ?= $(CHECKS)/power_breakdown.txt
POWER_DAMAGED = $(CHECKS)/selftest/power_breakdown

POWER_AGAINST_OPTIONS = $(if $(POWER_AGAINST),--against $(POWER_AGAINST) --against-limits $(POWER_AGAINST_LIMITS) \
	--against-netlist $(POWER_AGAINST_NETLIST))

.PHONY: power-breakdown power-breakdown-selftest

power-breakdown:
	@mkdir -p $(dir $(POWER_OUTPUT))
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF) --limits $(POWER_LIMITS) --netlist $(POWER_NETLIST) \
		$(POWER_AGAINST_OPTIONS) --output $(POWER_OUTPUT)

# One macro's row removed, one row cut short, one row of an unknown cell and one macro clock pin
# without activity; then the same folder without its activity file
power-breakdown-selftest:
	python3 tests/cases/power_breakdown_damage.py $(POWER_SIGNOFF) $(POWER_DAMAGED)/damaged
	$(EXPECT_FAILURE) --expect tests/cases/power_breakdown_damaged.expected --log $(POWER_DAMAGED)/damaged.log -- \
		python3 scripts/power_breakdown.py $(POWER_DAMAGED)/damaged --limits $(POWER_LIMITS) --netlist $(POWER_NETLIST)
	rm $(POWER_DAMAGED)/damaged/activity/activity.tcl
	$(EXPECT_FAILURE) --expect tests/cases/power_breakdown_missing.expected --log $(POWER_DAMAGED)/missing.log -- \
		python3 scripts/power_breakdown.py $(POWER_DAMAGED)/damaged --limits $(POWER_LIMITS) --netlist $(POWER_NETLIST)
