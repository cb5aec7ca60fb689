# Checks of a placed or floorplanned database: constraints that match nothing, unconstrained
# endpoints, illegal macros and unconnected supplies. Any failure ends the run with status 1.

source [file join [file dirname [info script]] setup.tcl]

# Constraint names that match nothing, pattern by pattern
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::unchecked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set options {}
        set patterns {}
        set related 0
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects}} {
                incr index
                lappend options $word [lindex $args $index]
                set related [expr {$related || $word eq "-of_objects"}]
            } elseif {$word eq "-quiet"} {
                continue
            } elseif {[string index $word 0] eq "-"} {
                lappend options $word
            } else {
                set patterns [concat $patterns $word]
            }
        }
        if {!$related} {
            foreach pattern $patterns {
                if {![llength [::unchecked_COMMAND -quiet {*}$options $pattern]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        ::unchecked_COMMAND {*}$args
    }]
}
read_sdc $::env(SDC_FILE)

set failures {}
foreach name $unmatched {
    lappend failures "constraint matches nothing: $name"
}

# Unconstrained endpoints, unclocked registers and ports without a delay
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock
}
foreach line [split $setup_report \n] {
    if {[regexp {^Warning} $line]} {
        lappend failures [string trim $line]
    }
}
puts $setup_report

# Macros: placed and fixed, R0 or MY, inside the core, on the grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {![llength $macros]} {
    lappend failures "no macros"
}

# Supplies: every cell's supply pins on VDD or VSS, and both grids whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "power grid $net: $message"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
puts "checks: [llength $failures] failures"
if {[llength $failures]} {
    exit 1
}
