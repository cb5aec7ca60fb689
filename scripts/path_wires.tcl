# The worst setup path to each of the worst endpoints in one mode at SS, as sign-off times the
# routed block, with its stages and the nets that it drives. One line a path:
#   path SLACK_PS STAGES START START_KIND END END_KIND END_PIN NET,NET,...
# where a kind is cell, input or output. The SPEF gives the delays; scripts/path_wires.py takes
# the nets' routed lengths from the DEF.

set mode $::env(WIRE_MODE)
if {$mode ni {func mbist shift}} {
    error "WIRE_MODE is '$mode', not func, mbist or shift"
}
foreach file [list $::env(WIRE_DEF) $::env(WIRE_SPEF) constraints/$mode.sdc] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
set endpoints $::env(WIRE_ENDPOINTS)
set corner ss
set ::env(READBACK_LIBERTY) $::env(WIRE_LIBERTY)
source [file join [file dirname [info script]] readback_kit.tcl]

read_def $::env(WIRE_DEF)
read_spef $::env(WIRE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_operating_conditions -analysis_type on_chip_variation

set paths {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $endpoints -endpoint_path_count 1 \
        -sort_by_slack] {
    # the data path only: from the startpoint (a register's clock pin or an input port) on
    set pins [lreverse [[$path_end path] pins]]
    set startpoint [get_property $path_end startpoint]
    set first [lsearch -exact $pins $startpoint]
    if {$first < 0} {
        error "startpoint [get_full_name $startpoint] is not on its path"
    }
    set pins [lrange $pins $first end]
    set stages 0
    set nets {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[string first / $name] >= 0} {
            # an instance pin: each driver along the path ends a stage and drives a wire
            if {[get_property $pin direction] eq "output"} {
                incr stages
                lappend nets [get_full_name [get_nets -of_objects $pin]]
            }
        } elseif {$pin eq [lindex $pins 0]} {
            # an input port drives the wire to the first stage
            lappend nets $name
        }
    }
    set start [get_full_name [lindex $pins 0]]
    set end [get_full_name [lindex $pins end]]
    set start_kind [expr {[string first / $start] >= 0 ? "cell" : "input"}]
    set end_kind [expr {[string first / $end] >= 0 ? "cell" : "output"}]
    # registers are named by instance, as the timing reports name them
    set end_pin -
    if {$end_kind eq "cell"} {
        regexp {^(.*)/([^/]+)$} $end -> end end_pin
    }
    if {$start_kind eq "cell"} {
        regexp {^(.*)/[^/]+$} $start -> start
    }
    lappend paths [list [expr {[$path_end slack] * 1e12}] $stages $nets $start $start_kind $end $end_kind $end_pin]
}
if {[llength $paths] == 0} {
    error "no setup path found"
}

# the routed lengths of the nets come from the DEF, in scripts/path_wires.py
set result [open $::env(WIRE_RESULT) w]
foreach path $paths {
    lassign $path slack stages nets start start_kind end end_kind end_pin
    puts $result [format "path %.1f %d %s %s %s %s %s %s" $slack $stages $start $start_kind $end $end_kind $end_pin \
        [join $nets ,]]
}
puts $result "paths [llength $paths]"
close $result
puts "[llength $paths] paths written to $::env(WIRE_RESULT)"
