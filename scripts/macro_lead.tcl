# Clock lead of each macro over the flops that drive its inputs, at one corner
#
# Inputs from the environment: CORNER (ss or ff), DEF_FILE, SDC_FILE, REPORT,
# and SPEF_FILE once the design is routed. One corner a session, because a
# pin's arrival property is the worst over all corners that are loaded.

set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
set corner $::env(CORNER)
set kit_corner [string toupper $corner]

# libraries of the corner
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $libraries/asap7sc7p5t_[format $group $vt $kit_corner]
    }
}
read_liberty $libraries/fakeram_256x128.lib
read_liberty $libraries/fakeram_256x64.lib

# design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# parasitics
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# Arrivals are written in ps and count from the clock's rise edge, which must be at zero
foreach clock [all_clocks] {
    if {[lindex [$clock waveform] 0] != 0} {
        error "clock [get_property $clock name] does not rise at zero"
    }
}
set_cmd_units -time ps

# Late rising arrival at a pin
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $late
}

# The pin of a cell with a given port name
proc cell_pin {cell port} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $port} {
            return $pin
        }
    }
    error "[get_full_name $cell] has no pin $port"
}

# CLK pin of the clock gate that drives a net, or nothing
proc gate_clock_pin {net} {
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} {
            return [cell_pin $cell CLK]
        }
    }
    return {}
}

set report [open $::env(REPORT) w]
puts $report "corner $corner"
puts $report "unit ps"
puts $report "# macro input_flops flop_mean flop_min flop_max macro_clk gate_clk lead"
set macros 0
foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isBlock]} {
        continue
    }
    set cell [get_cells [$instance getName]]
    if {[llength $cell] != 1} {
        error "macro [$instance getName] matches [llength $cell] cells"
    }
    set clock_pin [cell_pin $cell clk]
    set clock_net [get_nets -of_objects $clock_pin]
    if {[llength $clock_net] != 1} {
        error "[get_full_name $clock_pin] is not connected"
    }

    # input flops, by the clock pins among the startpoints of the other inputs
    set inputs {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] ne "clk" && [get_property $pin direction] eq "input"
                && [llength [get_nets -quiet -of_objects $pin]] == 1} {
            lappend inputs $pin
        }
    }
    set flop_arrivals {}
    if {[llength $inputs] > 0} {
        foreach start [get_fanin -to $inputs -startpoints_only] {
            if {[string match */CLK [get_full_name $start]]} {
                lappend flop_arrivals [arrival $start]
            }
        }
    }

    set macro_arrival [arrival $clock_pin]
    set gate_pin [gate_clock_pin $clock_net]
    set gate -
    if {$gate_pin ne ""} {
        set gate [format %.2f [arrival $gate_pin]]
    }
    set count [llength $flop_arrivals]
    if {$count == 0} {
        puts $report [format "%s 0 - - - %.2f %s -" [$instance getName] $macro_arrival $gate]
    } else {
        set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / double($count)}]
        puts $report [format "%s %d %.2f %.2f %.2f %.2f %s %.2f" [$instance getName] $count $mean \
            [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals] $macro_arrival $gate \
            [expr {$mean - $macro_arrival}]]
    }
    incr macros
}
close $report
puts "clock lead of $macros macros written to $::env(REPORT)"
