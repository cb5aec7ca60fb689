# Hold ECO on the routed block, timed on the parasitics that sign-off extracts

source [file join [file dirname [info script]] setup.tcl]
source $::env(PNR_HOOKS)
set out $::env(STAGE_DIR)
set block [ord::get_db_block]

# The SPEF comes from openroad's extraction of the DEF, as sign-off makes it. It gives about 7%
# less wire capacitance than the router's own, so hold reads a few ps worse on it.
foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF_IN)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Worst setup at SS and hold at FF, with the end of each, added to the stage's report
proc report_slacks {file when} {
    set report [open $file a]
    foreach {check side corner} {setup max ss hold min ff} {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
        puts $report [format "%-5s %-8s %+7.1f ps  %s" $check $when [get_property $path slack] \
                          [get_full_name [get_property $path endpoint]]]
    }
    close $report
}

if {$::env(ECO_STEP) eq "report"} {
    report_slacks $out/eco.rpt after
    set report [open $out/eco.rpt]
    puts [string trimright [read $report]]
    close $report
    report_cells $out/cells.rpt
    report_checks -path_delay min -corner ff -group_path_count 30 -format end > $out/timing.rpt
    report_checks -path_delay max -corner ss -group_path_count 30 -format end >> $out/timing.rpt
    exit
}

file delete $out/eco.rpt
report_slacks $out/eco.rpt before

# Start state: each cell's master and place, each net's wire
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shape {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        lappend shape [$wire getOpcode $i] [$wire getData $i]
    }
    return $shape
}
set start_wires {}
foreach net [$block getNets] {
    dict set start_wires [$net getName] [wire_shape $net]
}

# Hold repair, with no setup violation traded for hold. On the same SPEF the router's timer
# reads the macros' clock leaves up to 0.7 ps earlier than sign-off's, so the repair aims 1 ps
# beyond the flow's 10 ps margin.
global_route -start_incremental

# A grade that holds its setup to a margin above zero repairs setup to it here, on sign-off's
# extraction, before hold (ECO_SETUP_MARGIN_PS)
if {[info exists ::env(ECO_SETUP_MARGIN_PS)] && $::env(ECO_SETUP_MARGIN_PS) ne ""} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS)
}

unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_SL HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 11 {*}$::eco_hold_options
keep_port_buffers

# New and resized cells are placed around the others, which are locked for the legalizer
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
        lappend locked $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $locked {
    $inst setPlacementStatus $status
}
check_placement -verbose

global_route -end_incremental -congestion_report_file $out/congestion.rpt
set route_options {-bottom_routing_layer M2 -top_routing_layer M7}
detailed_route -output_drc $out/drc.rpt {*}$route_options -verbose 1

set violations [router_violations $out/drc.rpt]
set wiring_faults [wiring_faults]
puts "router violations: $violations"
puts "antenna violations: [check_antennas -report_file $out/antenna.rpt]"
puts "wiring faults: $wiring_faults"
if {$violations > 0 || $wiring_faults > 0} {
    error "the ECO layout has $violations router violations and $wiring_faults wiring faults"
}

# Changes against the start
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation]} {
        incr moved
    }
}
set removed [expr {[dict size $start_cells] + $added - [llength [$block getInsts]]}]
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_shape $net]} {
        incr rerouted
    }
}
set report [open $out/eco.rpt a]
puts $report "cells added $added, resized $resized, moved $moved, removed $removed"
puts $report "nets rerouted $rerouted"
close $report
report_slacks $out/eco.rpt repaired

write_db $out/$top.odb
write_def $out/$top.def
puts "eco: [expr {[clock seconds] - $stage_start}] s"
