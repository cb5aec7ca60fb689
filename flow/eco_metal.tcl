# Metal-only change on release 1.1's final layout, fill included: each gate that
# scripts/eco_points.py lists is made of the nearest free spare cell of its kind. No cell is added,
# moved or resized; only the changed nets are routed again.

source [file join [file dirname [info script]] setup.tcl]
source $::env(PNR_HOOKS)
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_POINTS)
if {![info exists eco_gates] || [llength $eco_gates] == 0} {
    error "$::env(ECO_POINTS) lists no gate"
}

# Start state: each cell's master, place and orientation, each net's wire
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
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_wires {}
foreach net [$block getNets] {
    dict set start_wires [$net getName] [wire_shape $net]
}

# A spare is free while each input is on its cluster's tie and its output is open
proc spare_free {inst} {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || ![regexp "^spare_${cluster}_(low|high)\$" [$net getName]]} {
            return 0
        }
    }
    return 1
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_iterm {name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "instance $name has no pin $pin"
    }
    return $iterm
}

# Timing before the change, on the layout's own extraction at both corners
proc read_timing {spef} {
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
}

# Each gate: the logic that it serves is the set of its loads and of its inputs' drivers, and its
# spare is the free one of its kind nearest their centre
set used {}
set touched {}
set report [open $out/eco.rpt w]
set listing [open $out/spares_used.txt w]
puts $listing "# Spares that the fill-order ECO wires: instance, cluster, distance in um from the centre of\n# the logic that it serves, and the net that it drives"
global_route -start_incremental
foreach gate $eco_gates {
    lassign $gate name kind cell inputs loads
    set points {}
    foreach load $loads {
        lappend points [iterm_xy [find_iterm {*}$load]]
    }
    foreach {pin net_name} $inputs {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "gate $name: no net $net_name"
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                lappend points [iterm_xy $iterm]
            }
        }
    }
    set cx 0.0
    set cy 0.0
    foreach point $points {
        set cx [expr {$cx + [lindex $point 0]}]
        set cy [expr {$cy + [lindex $point 1]}]
    }
    set cx [expr {$cx / [llength $points]}]
    set cy [expr {$cy / [llength $points]}]

    set best {}
    set best_distance Inf
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {![string match "spare_*_${kind}_*" $inst_name] || [[$inst getMaster] getName] ne $cell} {
            continue
        }
        if {$inst_name in $used || ![spare_free $inst]} {
            continue
        }
        lassign [inst_xy $inst] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance || ($distance == $best_distance && $inst_name < [$best getName])} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "gate $name: no free $kind spare ($cell) is left"
    }
    set spare [$best getName]
    lappend used $spare
    regexp {^spare_(\d+)_} $spare -> cluster

    # Output to a new net, named inputs off the ties, loads moved. A spare is dont_touch so that
    # repair leaves it alone; it is released while it is wired and stays so once it serves.
    $best setDoNotTouch 0
    set output [$best findITerm Y]
    set new_net [odb::dbNet_create $block $name]
    $output connect $new_net
    lappend touched $new_net
    foreach {pin net_name} $inputs {
        set iterm [$best findITerm $pin]
        set tie [$iterm getNet]
        lappend touched $tie
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        set net [$block findNet $net_name]
        $iterm connect $net
        lappend touched $net
    }
    foreach load $loads {
        set iterm [find_iterm {*}$load]
        lappend touched [$iterm getNet]
        $iterm disconnect
        $iterm connect $new_net
    }
    $best setDoNotTouch 1
    set distance_um [expr {$best_distance / double($dbu)}]
    puts $report [format "spare %-18s cluster %s  %-20s -> %-28s %2d loads, %5.1f um from the centre of its logic" \
                      $spare $cluster $cell $name [llength $loads] $distance_um]
    puts $listing [format "%s %s %.1f %s" $spare $cluster $distance_um $name]
}
close $listing

# The changed nets lose their wires and are routed again, with nothing else changed
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "[llength $touched] nets changed: [lmap net $touched {$net getName}]"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
set route_options {-bottom_routing_layer M2 -top_routing_layer M7}
detailed_route -output_drc $out/drc.rpt {*}$route_options -verbose 1

set violations [router_violations $out/drc.rpt]
set wiring_faults [wiring_faults]
set antenna [check_antennas -report_file $out/antenna.rpt]
puts "router violations: $violations"
puts "antenna violations: $antenna"
puts "wiring faults: $wiring_faults"
if {$violations > 0 || $wiring_faults > 0 || $antenna > 0} {
    error "the ECO layout has $violations router violations, $antenna antenna violations and $wiring_faults wiring faults"
}

# Changes against the start: cells must all be as they were
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
    }
}
set removed [expr {[dict size $start_cells] + $added - [llength [$block getInsts]]}]
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_shape $net]} {
        lappend rerouted $name
    }
}
puts $report "cells added $added, resized $resized, moved $moved, removed $removed"
puts $report "nets rerouted [llength $rerouted]: [lsort $rerouted]"
close $report
if {$added || $resized || $moved || $removed} {
    error "the ECO changed cells: $added added, $resized resized, $moved moved, $removed removed"
}

write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells {FILLER*} $out/$top.v

# The layout's own extraction, for the project's checks, and its timing in the functional mode
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::extraction_options
write_spef $out/$top.spef
read_timing $out/$top.spef
set timing $out/timing.rpt
report_worst_slack -max -digits 1 > $timing
report_worst_slack -min -digits 1 >> $timing
foreach gate $eco_gates {
    set name [lindex $gate 0]
    puts "\n# through $name" 
    report_checks -path_delay max -corner ss -through [get_nets $name] -format end
    report_checks -path_delay min -corner ff -through [get_nets $name] -format end
}
foreach gate $eco_gates {
    set name [lindex $gate 0]
    report_checks -path_delay max -corner ss -through [get_nets $name] -fields {slew capacitance fanout} -digits 1 >> $timing
    report_checks -path_delay min -corner ff -through [get_nets $name] -fields {slew capacitance fanout} -digits 1 >> $timing
}
set file [open $out/eco.rpt]
puts [string trimright [read $file]]
close $file
puts "eco: [expr {[clock seconds] - $stage_start}] s"
