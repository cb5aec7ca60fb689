# Four-state check that no control output is unknown after reset, in poppy
# Included from the top Makefile after RTL is set.

XCHECK := build/checks/xcheck
# the larger clock gates that the wrapper's size choice can pick behave as the smallest one
XCHECK_GATE_SIZES := 2 3 4 5
XCHECK_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv $(XCHECK)/cells/ICGx1_ASAP7_75t_L.v \
	$(XCHECK)/cells/ICG_sizes.v
# the bench's core period, for a speed grade other than 900 MHz (its default)
BENCH_PERIOD_NS ?=
XCHECK_SIM = poppy sim --timescale 1ns/1ps -I rtl --top xcheck_tb --seed 1 $(if $(BENCH_PERIOD_NS),+period_ns=$(BENCH_PERIOD_NS))

.PHONY: xcheck xcheck-selftest xcheck-cells

xcheck-cells:
	sh tb/models/make_cell_models.sh $(XCHECK)/cells
	for size in $(XCHECK_GATE_SIZES); do \
		sed -n '/^module ICGx1_ASAP7_75t_L /,/^endmodule/p' $(XCHECK)/cells/ICGx1_ASAP7_75t_L.v \
			| sed "s/ICGx1_ASAP7_75t_L/ICGx$${size}_ASAP7_75t_L/"; \
	done > $(XCHECK)/cells/ICG_sizes.v
	grep -c '^module ICGx[2-5]_ASAP7_75t_L ' $(XCHECK)/cells/ICG_sizes.v | grep -qx 4

xcheck: xcheck-cells
	$(XCHECK_SIM) $(RTL) $(XCHECK_MODELS) tb/xcheck_tb.sv 2>&1 | tee $(XCHECK)/xcheck.log
	grep -q '^XCHECK PASS' $(XCHECK)/xcheck.log

# A copy of the RTL whose mbist_done register has no reset must fail
xcheck-selftest: xcheck-cells
	python3 scripts/xcheck_fault.py --out $(XCHECK)/fault $(RTL)
	python3 scripts/expect_failure.py --expect tests/cases/xcheck_fault.expected --log build/checks/selftest/xcheck.log -- \
		$(XCHECK_SIM) -f $(XCHECK)/fault/files.f $(XCHECK_MODELS) tb/xcheck_tb.sv
