# Scan: flops become scan flops after the floorplan, chains are stitched by place after the
# first global placement

set scan_chain_count 24

# Scan twin of the kit's rising-edge flop, or nothing for other cells
proc scan_twin {master} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

proc is_output {iterm} {
    expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[is_output $iterm]} {
            return $iterm
        }
    }
    return ""
}

# The flop keeps its name and its nets, and its enable joins scan_en at once
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set twin [scan_twin $master]
        if {$twin eq ""} {
            if {[string match DFF* $master]} {
                error "flop [$inst getName] ($master) has no scan twin"
            }
            continue
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $connections {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $scan_enable
        incr swapped
    }
    global_connect
    puts "scan flops: $swapped"
}

# Clock port at the root of a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set source ""
        foreach input [[$driver getInst] getITerms] {
            if {[[$input getMTerm] getName] in {A CLK}} {
                set source $input
            }
        }
        if {$source eq ""} {
            return ""
        }
        set net [$source getNet]
    }
    return ""
}

# A synchronizer's first stage takes its data from a port, at most through buffers or inverters
proc fed_by_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Splits places {inst x y} into groups of equal size, cutting across the longer side each time
proc split_by_place {places count} {
    if {$count == 1} {
        return [list $places]
    }
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $places]
    set first_count [expr {$count / 2}]
    set cut [expr {round(double([llength $places]) * $first_count / $count)}]
    concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
        [split_by_place [lrange $sorted $cut end] [expr {$count - $first_count}]]
}

# Orders places as a path, each time to the nearest place left
proc order_by_place {places x y} {
    set ordered {}
    while {[llength $places]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach place $places {
            set distance [expr {abs([lindex $place 1] - $x) + abs([lindex $place 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set place [lindex $places $best]
        lappend ordered $place
        set places [lreplace $places $best $best]
        lassign $place -> x y
    }
    return $ordered
}

# Removes a constant driver or buffer once none of its outputs has a load, then its own drivers
proc remove_unloaded {inst} {
    if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
        return
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[is_output $iterm]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                return
            }
            lappend outputs $net
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
    foreach net $inputs {
        set driver [net_driver $net]
        if {$driver ne ""} {
            remove_unloaded [$driver getInst]
        }
    }
}

proc output_net {flop} {
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan]
        $output connect $net
    }
    $output getNet
}

# New cells start where a neighbour stands, and legal placement moves them
proc place_beside {inst neighbour} {
    set box [$neighbour getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

proc port_place {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chains of equal length by place. The axi_clk flops open the last chain and pass to its clk
# flops through a lockup latch on axi_clk. No chain ends on a synchronizer's first stage.
proc stitch_scan_chains {report_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set chains $::scan_chain_count
    set core_flops {}
    set axi_flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set place [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        switch [clock_root [$inst findITerm CLK]] {
            clk {lappend core_flops $place}
            axi_clk {lappend axi_flops $place}
            default {error "scan flop [$inst getName] is on no known clock"}
        }
    }
    set total [expr {[llength $core_flops] + [llength $axi_flops]}]
    set last_length [expr {$total - round(double($total) * ($chains - 1) / $chains)}]
    if {[llength $axi_flops] > $last_length} {
        error "[llength $axi_flops] axi_clk flops exceed one chain of $last_length"
    }

    # Last chain: the axi_clk flops, then the clk flops nearest them
    set last [expr {$chains - 1}]
    lassign [port_place scan_in\[$last\]] x y
    set axi_order [order_by_place $axi_flops $x $y]
    set by_distance {}
    if {[llength $axi_order]} {
        lassign [lindex $axi_order end] -> x y
    }
    foreach place $core_flops {
        lappend by_distance [list [expr {abs([lindex $place 1] - $x) + abs([lindex $place 2] - $y)}] $place]
    }
    set by_distance [lsort -integer -index 0 $by_distance]
    set fill [expr {$last_length - [llength $axi_flops]}]
    set last_core [lmap entry [lrange $by_distance 0 [expr {$fill - 1}]] {lindex $entry 1}]
    set rest [lmap entry [lrange $by_distance $fill end] {lindex $entry 1}]

    set orders {}
    foreach group [split_by_place $rest $last] {
        lappend orders [order_by_place $group {*}[port_place scan_in\[[llength $orders]\]]]
    }
    lappend orders [concat $axi_order [order_by_place $last_core $x $y]]

    set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
    set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
    set report [open $report_file w]
    set chain 0
    foreach order $orders {
        set flops [lmap place $order {lindex $place 0}]
        if {[fed_by_port [[lindex $flops end] findITerm D]]} {
            for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
                if {![fed_by_port [[lindex $flops $index] findITerm D]]} {
                    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
                    break
                }
            }
        }

        set previous [[$block findBTerm scan_in\[$chain\]] getNet]
        set previous_flop ""
        set lockup ""
        foreach flop $flops {
            if {$previous_flop ne "" && [clock_root [$previous_flop findITerm CLK]] eq "axi_clk"
                    && [clock_root [$flop findITerm CLK]] eq "clk"} {
                set lockup [odb::dbInst_create $block $latch_master scan_lockup_$chain]
                [$lockup findITerm D] connect $previous
                [$lockup findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
                set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
                [$lockup findITerm Q] connect $previous
                place_beside $lockup $previous_flop
            }
            [$flop findITerm SI] connect $previous
            set previous [output_net $flop]
            set previous_flop $flop
        }

        # The RTL ties each scan_out low, so a buffer from the last flop takes its place
        set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
        set driver [net_driver $port_net]
        if {$driver ne ""} {
            set old [$driver getInst]
            $driver disconnect
            remove_unloaded $old
        }
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        place_beside $buffer $previous_flop

        puts $report [format "chain %2d length %4d first %s last %s lockup %s" $chain [llength $flops] \
            [[lindex $flops 0] getName] [[lindex $flops end] getName] [expr {$lockup eq "" ? "none" : [$lockup getName]}]]
        incr chain
    }
    close $report
    global_connect
}
