# Clocks and on-chip variation, shared by every mode

set_units -time ps -capacitance fF

if {$timing_mode ni {flow func mbist shift}} {
    error "timing_mode is '$timing_mode', not flow, func, mbist or shift"
}

# Settings of the speed grade, in ps, from variables of the same name: a sign-off mode sets them
# as Tcl or environment variables, the flow as environment variables. Without them the figures
# are the 900 MHz grade's.
proc grade_setting {name default} {
    if {[info exists ::$name]} {
        set value [set ::$name]
    } elseif {[info exists ::env($name)] && $::env($name) ne ""} {
        set value $::env($name)
    } else {
        return $default
    }
    if {![string is double -strict $value] || $value <= 0} {
        error "$name is '$value', not a positive number of ps"
    }
    return $value
}
set core_period_ps [grade_setting CORE_PERIOD_PS 1111]
set axi_period_ps [grade_setting AXI_PERIOD_PS 2222]
set shift_period_ps [grade_setting SHIFT_PERIOD_PS 10000]
# the bound on the wire from an asynchronous input to its synchronizer: one core period
set async_bound_ps [grade_setting ASYNC_BOUND_PS $core_period_ps]

# periods
if {$timing_mode eq "shift"} {
    set core_period $shift_period_ps
    set axi_period $shift_period_ps
} else {
    set core_period $core_period_ps
    set axi_period $axi_period_ps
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
