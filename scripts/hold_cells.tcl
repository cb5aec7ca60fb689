# Hold delay cells by the class of the worst hold path through each, at the fast corner
#
# Inputs from the environment: DEF_FILE, SDC_FILE, SPEF_FILE, REPORT. A cell is a hold cell
# when the flow's hold repair named it (hold*). The report fails when there is none, or when one
# lies on no timed path.

set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM

# fast corner libraries
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz OA_%s_FF_nldm_211120.lib.gz
                   SIMPLE_%s_FF_nldm_211120.lib.gz SEQ_%s_FF_nldm_220123.lib} {
        read_liberty $libraries/asap7sc7p5t_[format $group $vt]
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
if {$::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

proc is_macro_pin {pin} {
    set cell [get_cells -of_objects $pin]
    expr {[string match fakeram_* [get_property [get_property $cell liberty_cell] name]]}
}

proc is_port {pin} {
    set name [get_full_name $pin]
    expr {[string first / $name] < 0 && [llength [get_ports -quiet $name]] == 1}
}

# Class of a hold path from its start and end points
proc path_class {start end} {
    set end_name [get_full_name $end]
    if {![is_port $end] && [string match */SI $end_name]} {
        return scan
    }
    if {[is_port $start] || [is_port $end]} {
        return port
    }
    if {[is_macro_pin $start]} {
        return macro_output
    }
    if {[is_macro_pin $end]} {
        return macro_input
    }
    return flop_to_flop
}

set classes {scan port macro_output macro_input flop_to_flop no_path}
foreach class $classes {
    set count($class) 0
}

# Each endpoint's worst hold path gives its class to the hold cells on it, the worst path first.
# A hold cell on no such path within the slack window is looked up alone.
set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend hold_cells [$inst getName]
    }
}
if {[llength $hold_cells] == 0} {
    error "no hold cells found"
}
set found [dict create]
proc record_path {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set line [format "%-12s %8.1f %s -> %s" [path_class $start $end] [get_property $path_end slack] \
                  [get_full_name $start] [get_full_name $end]]
    foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        set slash [string last / $name]
        set cell [string range $name 0 [expr {$slash - 1}]]
        if {$slash > 0 && [regexp {^hold[0-9]+$} $cell] && ![dict exists $::found $cell]} {
            dict set ::found $cell $line
        }
    }
}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 60] {
    record_path $path_end
}
set alone 0
foreach cell $hold_cells {
    if {![dict exists $found $cell]} {
        incr alone
        set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
        set ends [find_timing_paths -through $output -path_delay min -group_path_count 1]
        if {[llength $ends]} {
            record_path [lindex $ends 0]
        } else {
            dict set found $cell "no_path"
        }
    }
}

set report [open $::env(REPORT) w]
foreach cell $hold_cells {
    set line [dict get $found $cell]
    puts $report [format "%-14s %s" $cell $line]
    incr count([lindex $line 0])
}
close $report

puts "hold cells: [llength $hold_cells] ($alone looked up alone)"
foreach class $classes {
    puts [format "hold cells %-12s %5d" $class $count($class)]
}
if {$count(no_path) > 0} {
    error "$count(no_path) hold cells lie on no timed path"
}
