# Scan shift and March C- simulations of the stitched netlist, in poppy with the kit's cell models
# Included from the top Makefile after TOP and BUILD are set.

NETLIST_SIM ?= $(BUILD)/final/$(TOP).v
SCAN_RECORD ?= $(BUILD)/gplace/scan_chains.rpt
GATESIM := build/gatesim/$(notdir $(patsubst %/,%,$(dir $(NETLIST_SIM))))
GATESIM_CELLS := $(GATESIM)/cells.v
GATESIM_MACROS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
BIST_BENCH := tb/europa_tag_tb_pkg.sv tb/bist_gate_tb.sv
# the March C- bench's core period, for a speed grade other than 900 MHz (its default)
BENCH_PERIOD_NS ?=
BIST_PLUSARGS = $(if $(BENCH_PERIOD_NS),+period_ns=$(BENCH_PERIOD_NS))
GATESIM_SIM = poppy sim --timescale 1ns/1ps -nospecify -I tb --seed 1 --threads 4 --build-threads 4

.PHONY: scan-sim bist-sim scan-sim-selftest bist-sim-selftest

$(GATESIM_CELLS): $(NETLIST_SIM) scripts/gatesim_cells.py
	python3 scripts/gatesim_cells.py --out $@ $(NETLIST_SIM)

scan-sim: $(GATESIM_CELLS)
	python3 scripts/scan_chain_params.py --record $(SCAN_RECORD) --netlist $(NETLIST_SIM) --out $(GATESIM)/scan/scan_chains.svh \
		$(USED_SPARES_OPTION)
	$(GATESIM_SIM) --top scan_shift_tb -I $(GATESIM)/scan $(GATESIM_CELLS) $(GATESIM_MACROS) $(NETLIST_SIM) \
		tb/scan_shift_tb.sv 2>&1 | tee $(GATESIM)/scan/scan.log
	grep -q '^SCAN SHIFT PASS' $(GATESIM)/scan/scan.log

bist-sim: $(GATESIM_CELLS)
	@mkdir -p $(GATESIM)/bist
	$(GATESIM_SIM) --top bist_gate_tb $(BIST_PLUSARGS) $(GATESIM_CELLS) $(GATESIM_MACROS) $(NETLIST_SIM) \
		$(BIST_BENCH) 2>&1 | tee $(GATESIM)/bist/bist.log
	grep -q '^BIST GATE PASS' $(GATESIM)/bist/bist.log

# A copy of the netlist in which chain 3 skips a removed flop and chain 10 gains an inverter must fail
scan-sim-selftest: $(GATESIM_CELLS)
	python3 tests/cases/damage_scan_netlist.py --record $(SCAN_RECORD) $(NETLIST_SIM) $(GATESIM)/selftest/scan_damaged.v
	python3 scripts/scan_chain_params.py --record $(SCAN_RECORD) --netlist $(GATESIM)/selftest/scan_damaged.v \
		--out $(GATESIM)/selftest/scan/scan_chains.svh $(USED_SPARES_OPTION)
	python3 scripts/expect_failure.py --expect tests/cases/scan_sim_damaged.expected --log $(GATESIM)/selftest/scan.log -- \
		$(GATESIM_SIM) --top scan_shift_tb -I $(GATESIM)/selftest/scan $(GATESIM_CELLS) $(GATESIM_MACROS) \
		$(GATESIM)/selftest/scan_damaged.v tb/scan_shift_tb.sv

# A copy of the netlist whose macro 13 has a stuck bit must fail with that macro in the mask
bist-sim-selftest: $(GATESIM_CELLS)
	python3 tests/cases/stuck_macro_netlist.py $(NETLIST_SIM) $(GATESIM)/selftest/bist_stuck.v
	python3 scripts/expect_failure.py --expect tests/cases/bist_sim_stuck.expected --log $(GATESIM)/selftest/bist.log -- \
		$(GATESIM_SIM) --top bist_gate_tb $(BIST_PLUSARGS) $(GATESIM_CELLS) $(GATESIM_MACROS) tests/cases/fakeram_256x64_stuck.sv \
		$(GATESIM)/selftest/bist_stuck.v $(BIST_BENCH)
