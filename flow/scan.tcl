# Scan: flops become scan flops after the floorplan, chains are stitched by place after the
# first global placement and ordered again by clock leaf once the clock tree stands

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

# Connects each order of places as a chain from its scan_in port, or from the given head net
# that the port drives through its buffer. A chain that passes from an
# axi_clk flop to a clk flop does so through a lockup latch on the axi_clk flop's clock. With no
# tails given, a new buffer drives each scan_out port; otherwise tails holds, for each chain, the
# input pin that leads to its scan_out port and whether the way there inverts.
proc connect_chains {orders heads tails report_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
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

        if {[llength $heads]} {
            set previous [lindex $heads $chain]
        } else {
            set previous [[$block findBTerm scan_in\[$chain\]] getNet]
        }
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

        if {[llength $tails]} {
            # A chain inverts exactly when its length is odd, so an inverting run to the port
            # gets an inverter ahead of it
            lassign [lindex $tails $chain] tail inverts
            if {$inverts} {
                set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] scan_out_inverter_$chain]
                [$inverter findITerm A] connect $previous
                set previous [odb::dbNet_create $block scan_out_inverter_${chain}_y]
                [$inverter findITerm Y] connect $previous
                place_beside $inverter $previous_flop
            }
            $tail connect $previous
        } else {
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
        }

        puts $report [format "chain %2d length %4d first %s last %s lockup %s" $chain [llength $flops] \
            [[lindex $flops 0] getName] [[lindex $flops end] getName] [expr {$lockup eq "" ? "none" : [$lockup getName]}]]
        incr chain
    }
    close $report
    global_connect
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

    connect_chains $orders {} {} $report_file
}


# Net that a chain's scan_in port drives, directly or through buffers, into the first SI pin
proc scan_in_head {chain} {
    set net [[[ord::get_db_block] findBTerm scan_in\[$chain\]] getNet]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[regexp {^(BUF|HB|INV)} $master] && ![is_output $iterm]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            error "scan_in\[$chain\] reaches no SI pin through buffers and inverters"
        }
        set net $next
    }
}

# Input pin of the first buffer or inverter of the run that leads from a chain's last flop to its
# scan_out port and drives nothing else, and whether that run inverts. Repair may have put a
# buffer or inverter that also drives logic ahead of that run, so the walk stops at any net with
# other loads.
proc scan_out_tail {chain} {
    set net [[[ord::get_db_block] findBTerm scan_out\[$chain\]] getNet]
    set tail ""
    set inverters 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [set master [[[$driver getInst] getMaster] getName]]]} {
            break
        }
        if {[string match INV* $master]} {
            incr inverters
        }
        set tail [[$driver getInst] findITerm A]
        set net [$tail getNet]
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
            break
        }
    }
    if {$tail eq ""} {
        error "scan_out\[$chain\] is not driven through a buffer or inverter"
    }
    return [list $tail [expr {$inverters % 2}]]
}

# Chains ordered again once the clock tree stands. Each chain takes whole clock leaves as far as
# its length allows, and visits its leaves from the latest clock arrival at the fast corner to
# the earliest, each leaf's flops by place. Every shift from one leaf to the next then goes to a
# flop clocked no later than the one that launches it, so scan paths need little hold repair.
# Chain lengths, the axi_clk flops and lockup latch of the last chain, and the rule for
# synchronizers stay as at the first stitch.
proc restitch_scan_chains {report_file arrival_proc} {
    set block [ord::get_db_block]
    set chains $::scan_chain_count

    # Take the chains apart: SI pins, lockup latches, and the tails to the scan_out ports
    set heads {}
    set tails {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend heads [scan_in_head $chain]
        set tail [scan_out_tail $chain]
        lappend tails $tail
        [lindex $tail 0] disconnect
    }
    set old_nets {}
    foreach inst [$block getInsts] {
        if {[string match scan_lockup_* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {D Q}} {
                    lappend old_nets [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
    }
    # Spare flops (spare_*) have their inputs tied and stay off the chains
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend flops $inst
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                lappend old_nets [$si getNet]
                $si disconnect
            }
        }
    }
    foreach net [lsort -unique $old_nets] {
        if {$net in $heads} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            continue
        }
        set driver [net_driver $net]
        if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set inst [$driver getInst]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                $driver disconnect
                odb::dbNet_destroy $net
                remove_unloaded $inst
            }
        }
    }

    # Leaves: the net at each flop's clock pin, its flops' mean place and its arrival
    set leaf_flops [dict create]
    foreach flop $flops {
        dict lappend leaf_flops [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set arrival [dict create]
    set centre [dict create]
    dict for {leaf members} $leaf_flops {
        set xs {}
        set ys {}
        foreach flop $members {
            set box [$flop getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        dict set centre $leaf [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                   [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        dict set arrival $leaf [$arrival_proc [[lindex $members 0] findITerm CLK]]
    }

    # Places at their leaf's centre, so that splitting by place keeps leaves whole
    set core_flops {}
    set axi_flops {}
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        set place [list $flop {*}[dict get $centre $leaf]]
        switch [clock_root [$flop findITerm CLK]] {
            clk {lappend core_flops $place}
            axi_clk {lappend axi_flops $place}
            default {error "scan flop [$flop getName] is on no known clock"}
        }
    }
    set total [expr {[llength $core_flops] + [llength $axi_flops]}]
    set last_length [expr {$total - round(double($total) * ($chains - 1) / $chains)}]
    set last [expr {$chains - 1}]

    # Last chain: the axi_clk flops, then the clk leaves nearest the last of them
    set axi_order [order_by_leaf $axi_flops $arrival {*}[port_place scan_in\[$last\]]]
    set box [[lindex $axi_order end 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set by_distance {}
    foreach place $core_flops {
        lappend by_distance [list [expr {abs([lindex $place 1] - $x) + abs([lindex $place 2] - $y)}] $place]
    }
    set by_distance [lsort -integer -index 0 $by_distance]
    set fill [expr {$last_length - [llength $axi_flops]}]
    set last_core [lmap entry [lrange $by_distance 0 [expr {$fill - 1}]] {lindex $entry 1}]
    set rest [lmap entry [lrange $by_distance $fill end] {lindex $entry 1}]

    set orders {}
    foreach group [split_by_place $rest $last] {
        lappend orders [order_by_leaf $group $arrival {*}[port_place scan_in\[[llength $orders]\]]]
    }
    lappend orders [concat $axi_order [order_by_leaf $last_core $arrival $x $y]]
    connect_chains $orders $heads $tails $report_file
}

# Orders places leaf by leaf, from the latest arrival to the earliest, each leaf by real place
proc order_by_leaf {places arrival x y} {
    set by_leaf [dict create]
    foreach place $places {
        set flop [lindex $place 0]
        set box [$flop getBBox]
        dict lappend by_leaf [[[$flop findITerm CLK] getNet] getName] \
            [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set leaves [lmap entry [lsort -real -decreasing -index 1 [lmap leaf [dict keys $by_leaf] {
        list $leaf [dict get $arrival $leaf]
    }]] {lindex $entry 0}]
    set ordered {}
    foreach leaf $leaves {
        set leaf_order [order_by_place [dict get $by_leaf $leaf] $x $y]
        lassign [lindex $leaf_order end] -> x y
        lappend ordered {*}$leaf_order
    }
    return $ordered
}
