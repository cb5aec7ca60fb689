# Spare cells for metal-only changes

set dbu [$block getDbUnitsPerMicron]
set spare_pitch 24.0

# Cluster points lie on a grid that starts a quarter pitch from the west edge, so that one
# column falls in the middle of the 12 um west strip, and half a pitch from the south edge. A
# point is kept when it lies at least this far from every macro and outside the channels.
set spare_clearance 4.0
set spare_channel_limit 20.0

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                                 [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
}
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

set cluster_points {}
for {set y [expr {$spare_pitch / 2}]} {$y < $core_top - $spare_clearance} {set y [expr {$y + $spare_pitch}]} {
    for {set x [expr {$spare_pitch / 4}]} {$x < $core_right - $spare_clearance} {set x [expr {$x + $spare_pitch}]} {
        if {$x < $core_left + $spare_clearance || $y < $core_bottom + $spare_clearance} {
            continue
        }
        set clear 1
        set left_edge -Inf
        set right_edge Inf
        foreach box $macro_boxes {
            lassign $box x1 y1 x2 y2
            if {$y < $y1 - $spare_clearance || $y > $y2 + $spare_clearance} {
                continue
            }
            if {$x > $x1 - $spare_clearance && $x < $x2 + $spare_clearance} {
                set clear 0
            } elseif {$x2 <= $x} {
                set left_edge [expr {max($left_edge, $x2)}]
            } else {
                set right_edge [expr {min($right_edge, $x1)}]
            }
        }
        if {$clear && $right_edge - $left_edge > $spare_channel_limit} {
            lappend cluster_points [list $x $y]
        }
    }
}

# Mix of one cluster: kind, kit cell, count and the constant on its inputs. The kit has no
# 2-input mux, so an AO22 with one of the cluster's inverters on its select stands in for one.
# NOR2 and OAI22 inputs are tied high and all others low, which turns off the series stacks of
# the gates and keeps their leakage lowest. The flops' clocks are tied low with their other inputs.
set spare_mix {
    nand2 NAND2x1_ASAP7_75t_L  2 low
    nor2  NOR2x1_ASAP7_75t_L   2 high
    inv   INVx2_ASAP7_75t_L    3 low
    buf   BUFx2_ASAP7_75t_L    2 low
    aoi22 AOI22x1_ASAP7_75t_L  1 low
    oai22 OAI22x1_ASAP7_75t_L  1 high
    mux   AO22x1_ASAP7_75t_L   1 low
    flop  SDFHx1_ASAP7_75t_L   2 low
}

# Fixed cells by row, which the spares must not overlap
set fixed_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend fixed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set rows_by_bottom [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_bottom [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]

# Clusters, numbered by row of the grid and then from west to east. Each cluster fills two rows
# eastward from its point, on sites that no tap holds, so its cells are legal as placed and the
# legal placement after repair moves the logic around them.
set db [ord::get_db]
set spares {}
set spare_gates {}
set spare_nets {}
set cluster 0
foreach point $cluster_points {
    lassign $point x y
    set prefix [format spare_%02d $cluster]
    set bottom [expr {[$core yMin] + int((round($y * $dbu) - [$core yMin]) / $row_height) * $row_height}]
    set start [expr {[$core xMin] + int((round($x * $dbu) - [$core xMin]) / $site) * $site}]
    set cursor [dict create $bottom $start [expr {$bottom + $row_height}] $start]

    set cells {}
    foreach {level tie_cell} {low TIELOx1_ASAP7_75t_L high TIEHIx1_ASAP7_75t_L} {
        set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${prefix}_tie_$level]
        set net($level) [odb::dbNet_create $block ${prefix}_$level]
        [$tie findITerm [expr {$level eq "low" ? "L" : "H"}]] connect $net($level)
        lappend cells $tie
        lappend spare_gates [$tie getName]
        lappend spare_nets [$net($level) getName]
    }
    foreach {kind cell count level} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    $iterm connect $net($level)
                }
            }
            lappend cells $inst
            if {$kind ne "flop"} {
                lappend spare_gates [$inst getName]
            }
        }
    }

    # Each cell goes to the emptier of the two rows, at the first free site past its cursor
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        set row_bottom [lindex [lsort -integer -stride 2 -index 1 $cursor] 0]
        set left [dict get $cursor $row_bottom]
        set placed 0
        while {!$placed} {
            set placed 1
            foreach span [dict get $fixed_by_row $row_bottom] {
                lassign $span x1 x2
                if {$left < $x2 && $left + $width > $x1} {
                    set left [expr {[$core xMin] + (($x2 - [$core xMin]) + $site - 1) / $site * $site}]
                    set placed 0
                }
            }
        }
        set orientation ""
        foreach piece [dict get $rows_by_bottom $row_bottom] {
            lassign $piece x1 x2 row_orientation
            if {$left >= $x1 && $left + $width <= $x2} {
                set orientation $row_orientation
            }
        }
        if {$orientation eq ""} {
            error "no row holds [$inst getName] at ([expr {$left / $dbu}], [expr {$row_bottom / $dbu}])"
        }
        $inst setOrient $orientation
        $inst setLocation $left $row_bottom
        $inst setPlacementStatus LOCKED
        dict set cursor $row_bottom [expr {$left + $width}]
        lappend spares $inst
    }
    incr cluster
}
global_connect
puts "spare cells: [llength $spares] in $cluster clusters at a $spare_pitch um pitch"

# Repair would size or remove the gates and ties without dont_touch. The flops go without it,
# because a dont_touch flop stops the tree builder, and the lock alone keeps them in place.
set_dont_touch [concat $spare_gates $spare_nets]
