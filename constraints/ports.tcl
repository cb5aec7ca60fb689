# Port budgets, drivers and loads by interface, shared by every mode

# port groups
set mesh_inputs     [get_ports -filter "direction == input" mesh_*]
set mesh_outputs    [get_ports -filter "direction == output" mesh_*]
set channel_inputs  [get_ports -filter "direction == input" {dc_* mc_*}]
set channel_outputs [get_ports -filter "direction == output" {dc_* mc_*}]
set axi_inputs      [get_ports -filter "direction == input" s_axi_*]
set axi_outputs     [get_ports -filter "direction == output" s_axi_*]
set bist_inputs     [get_ports mbist_start]
set bist_outputs    [get_ports {mbist_done mbist_fail}]
set scan_outputs    [get_ports scan_out*]

# Chain 23 starts on axi_clk flops, so its scan input is timed on axi_clk.
set axi_scan_inputs [get_ports {scan_in[23]}]
set core_scan_inputs {}
foreach port [get_ports scan_in*] {
    if {[get_property $port name] ne {scan_in[23]}} {
        lappend core_scan_inputs $port
    }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
if {$timing_mode eq "shift"} {
    # in scan shift the specification loads every output with 10 fF
    set_load 10 $mesh_outputs
} else {
    set_load 5 $mesh_outputs
}
set_load 10 $channel_outputs
set_load 10 $axi_outputs
set_load 10 $bist_outputs
set_load 10 $scan_outputs

# budgets
set core_test_budget [expr {0.5 * $core_period}]
set axi_test_budget [expr {0.5 * $axi_period}]
if {$timing_mode eq "shift"} {
    set mesh_budget $core_test_budget
    set channel_budget $core_test_budget
    set axi_budget $axi_test_budget
} else {
    # the neighbours' delays, their owners' figures: the same in every speed grade
    set mesh_budget [grade_setting MESH_DELAY_PS 445]
    set channel_budget [grade_setting CHANNEL_DELAY_PS 555]
    set axi_budget [grade_setting AXI_DELAY_PS 1110]
}

# Delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival axi_clk]

# mesh stop
set_input_delay {*}$core_reference -max $mesh_budget $mesh_inputs
set_input_delay {*}$core_reference -min 0 $mesh_inputs
set_output_delay {*}$core_reference -max $mesh_budget $mesh_outputs
set_output_delay {*}$core_reference -min 0 $mesh_outputs

# DRAM-cache and memory channels
set_input_delay {*}$core_reference -max $channel_budget $channel_inputs
set_input_delay {*}$core_reference -min 0 $channel_inputs
set_output_delay {*}$core_reference -max $channel_budget $channel_outputs
set_output_delay {*}$core_reference -min 0 $channel_outputs

# AXI4-Lite
set_input_delay {*}$axi_reference -max $axi_budget $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max $axi_budget $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# BIST
set_input_delay {*}$core_reference -max $core_test_budget $bist_inputs
set_input_delay {*}$core_reference -min 0 $bist_inputs
set_output_delay {*}$core_reference -max $core_test_budget $bist_outputs
set_output_delay {*}$core_reference -min 0 $bist_outputs

# scan chains
set_input_delay {*}$core_reference -max $core_test_budget $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_input_delay {*}$axi_reference -max $axi_test_budget $axi_scan_inputs
set_input_delay {*}$axi_reference -min 0 $axi_scan_inputs
set_output_delay {*}$core_reference -max $core_test_budget $scan_outputs
set_output_delay {*}$core_reference -min 0 $scan_outputs

# resets
# Both resets are asynchronous. They get a delay of 0 on their own clock only so that
# the timer counts their paths as constrained, and the bound below replaces the clock.
set_input_delay {*}$core_reference 0 [get_ports rst_n]
set_input_delay {*}$axi_reference 0 [get_ports axi_rst_n]
# Each reset passes a two-flop synchronizer, so only the wire to its first stage is
# bounded, to one core period. In scan mode, which bypasses the synchronizers, the
# same bound covers the whole reset tree.
set_max_delay $async_bound_ps -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# The synchronizers settle a reset edge that comes near the clock, so hold is not checked.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
