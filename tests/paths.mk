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
