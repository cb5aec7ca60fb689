# Clocks and on-chip variation, shared by every mode

set_units -time ps -capacitance fF

if {$timing_mode ni {flow func mbist shift}} {
    error "timing_mode is '$timing_mode', not flow, func, mbist or shift"
}

# periods
if {$timing_mode eq "shift"} {
    set core_period 10000
    set axi_period 10000
} else {
    set core_period 1111
    set axi_period 2222
}

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# AXI4-Lite clock
# It is divided from the root of clk and edge-aligned with it at the ports, so the
# two clocks are timed together and have no synchronizers between them.
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

# uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# after the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The macros have only a typical timing view, so they carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]
