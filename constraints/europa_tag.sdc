# Europa-TAG constraints for synthesis, placement and repair
set timing_mode flow
source constraints/clocks.tcl
source constraints/ports.tcl

# test pins
# scan_mode, scan_en and mbist_en are left free here, so that shift paths get hold
# repair and the registers behind clock gates stay timed. The sign-off modes hold
# them by case analysis.
set test_inputs [get_ports {scan_mode scan_en}]
set_input_delay {*}$core_reference -max $core_test_budget $test_inputs
set_input_delay {*}$core_reference -min 0 $test_inputs

# BIST mode pin
# mbist_en is asynchronous. It gets a delay of 0 on clk only so that the timer counts
# its path as constrained, and the bound below replaces the clock.
set_input_delay {*}$core_reference 0 [get_ports mbist_en]
# mbist_en passes a two-flop synchronizer into clk, so only the wire to its first
# stage is bounded, to one core period.
set_max_delay $async_bound_ps -ignore_clock_latency -from [get_ports mbist_en]
# The synchronizer settles an edge that comes near the clock, so hold is not checked.
set_false_path -hold -from [get_ports mbist_en]
