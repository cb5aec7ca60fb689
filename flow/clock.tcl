# Clock trees: a placed trunk for clk, the macros ahead of their input flops, axi_clk matched

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source $::env(PNR_HOOKS)
read_sdc $::env(SDC_FILE)

set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc units {value} { expr {round($value * $::dbu)} }

# The platform prices clock wire at 51 ohm/um; the tree is routed on M4 to M7, where M5's
# 19 ohm/um is typical.
set_wire_rc -clock -layer M5

# Late arrival of a rising clock edge at a pin, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
        error "no rising clock arrival at [get_full_name $pin] ($corner)"
    }
    return $late
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# A cell at the nearest site of the rows to a place, with that row's orientation
proc place_on_row {inst x y} {
    set x [units $x]
    set y [units $y]
    set width [[$inst getMaster] getWidth]
    set best_distance Inf
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set left [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set left [expr {[$box xMin] + ($left - [$box xMin]) / $site * $site}]
        set distance [expr {abs($left - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $left [$box yMin] [$row getOrient]]
        }
    }
    lassign $best left bottom orientation
    $inst setOrient $orientation
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# With MACRO_CLOCK_GATES set, each macro is clocked through a clock gate of its own that drives
# its clock pin alone. The gates' clock pins then take the macro pins' place on the macro tree,
# and the macro pins stay on their gates.
set gated_macros [expr {[info exists ::env(MACRO_CLOCK_GATES)] && [string is true -strict $::env(MACRO_CLOCK_GATES)]}]

# The clock gate that drives a macro's clock pin and nothing else
proc macro_clock_gate {pin} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "[[$pin getInst] getName]: clock pin unconnected"
    }
    set gates {}
    set others 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $pin} continue
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [$iterm getInst]
        } else {
            incr others
        }
    }
    if {[llength $gates] != 1 || $others != 0 || [llength [$net getBTerms]] != 0} {
        error "[[$pin getInst] getName]: clock net [$net getName] is not one clock gate's output to this pin alone"
    }
    lindex $gates 0
}

# Macro clock pins off the tree while it is built. Left on, they get a branch of their own that
# the tree builder clocks far ahead of their flops. With the gates, the gates' clock pins come
# off instead, and each gate moves beside its macro's clock pin.
set macro_clock_pins {}
set macro_tree_pins {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend macro_clock_pins $pin
        if {$gated_macros} {
            set gate [macro_clock_gate $pin]
            lappend macro_gates $gate
            set pin [$gate findITerm CLK]
        }
        lappend macro_tree_pins $pin
        $pin disconnect
    }
}
if {$gated_macros} {
    foreach gate $macro_gates pin $macro_clock_pins {
        lassign [pin_centre $pin] pin_x pin_y
        place_on_row $gate $pin_x $pin_y
    }
}

# Trunk. One buffer below the clk pin and one at the die's centre, joined by M7 and M6.
set trunk_cell BUFx16f_ASAP7_75t_SL
set die [$block getDieArea]
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
lassign [pin_centre [lindex [[$block findBTerm clk] getBPins] 0]] clk_x clk_y
set trunk_north [insert_buffer -net clk -buffer_cell $trunk_cell -buffer_name clk_trunk_north -net_name clk_trunk]
place_on_row $trunk_north $clk_x [expr {$clk_y - 4.0}]
set trunk_net [[$trunk_north findITerm Y] getNet]
set trunk_centre [insert_buffer -net [$trunk_net getName] -buffer_cell $trunk_cell -buffer_name clk_trunk_centre \
                      -net_name clk_trunk]
place_on_row $trunk_centre $centre_x $centre_y
set tap_net [[$trunk_centre findITerm Y] getNet]
foreach inst [list $trunk_north $trunk_centre] {
    $inst setPlacementStatus LOCKED
}
set_dont_touch [list [$trunk_north getName] [$trunk_centre getName]]
set trunk_nets {}
foreach inst [list $trunk_north $trunk_centre] {
    lappend trunk_nets [[[$inst findITerm A] getNet] getName]
}
route_on_layers M6-M7 $trunk_nets

# With SHARED_GATE_LEAVES set, clock gates whose flops shift straight into each other's flops take
# their clock from one leaf of the tree. Those paths have no logic to absorb the skew between two
# leaves, and the tree builder may put gates that sit side by side on leaves some ps apart. Gates
# are grouped here, while each gate still drives its flops directly, by at least
# gate_link_bits such links.
set shared_gate_leaves [expr {[info exists ::env(SHARED_GATE_LEAVES)] && [string is true -strict $::env(SHARED_GATE_LEAVES)]}]
set gate_groups {}
if {$shared_gate_leaves} {
    set gate_link_bits 8
    set gate_of [dict create]
    set register_gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $macro_gates $inst] >= 0} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        lappend register_gates $inst
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                dict set gate_of [[$iterm getInst] getName] [$inst getName]
            }
        }
    }

    # Links from each gate's flops to the D pins of another gate's flops, straight or through
    # inverters and buffers
    proc driven_d_pins {net depth} {
        set pins {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[[$load getMTerm] getName] eq "D"} {
                lappend pins $inst
            } elseif {$depth > 0 && [regexp {^(INV|BUF)x} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pins {*}[driven_d_pins $next [expr {$depth - 1}]]
                }
            }
        }
        return $pins
    }
    set links [dict create]
    foreach gate $register_gates {
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach flop [driven_d_pins [$output getNet] 2] {
                    set name [$flop getName]
                    if {![dict exists $gate_of $name]} continue
                    set other [dict get $gate_of $name]
                    if {$other ne [$gate getName]} {
                        dict incr links [lsort [list [$gate getName] $other]]
                    }
                }
            }
        }
    }

    # groups of linked gates
    set group_of [dict create]
    dict for {pair bits} $links {
        if {$bits < $gate_link_bits} continue
        lassign $pair first second
        set members [lsort -unique [concat \
            [expr {[dict exists $group_of $first] ? [dict get $group_of $first] : [list $first]}] \
            [expr {[dict exists $group_of $second] ? [dict get $group_of $second] : [list $second]}]]]
        foreach member $members {
            dict set group_of $member $members
        }
    }
    set gate_groups [lsort -unique [dict values $group_of]]
    foreach group $gate_groups {
        puts "gates sharing a leaf: [join $group {, }]"
    }

    # A group's gates go to the centre of their own flops, so that the leaf they share is built
    # among them. Left where the placer put them, a gate can sit 100 um from its flops, and its
    # branch then arrives late off the shared leaf.
    foreach group $gate_groups {
        foreach name $group {
            set gate [$block findInst $name]
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [pin_centre $iterm] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            lassign [$gate getLocation] old_x old_y
            place_on_row $gate [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            lassign [$gate getLocation] new_x new_y
            puts [format "%s to the centre of its %d flops, %.1f um" $name $count \
                      [expr {[microns [expr {abs($new_x - $old_x) + abs($new_y - $old_y)}]]}]]
        }
    }
}

# Gated branches first, so that the tree above them sees their delay. Given its nets, the
# tree builder builds below the trunk and leaves it as placed.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $macro_gates $inst] < 0} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set tree_cells [list -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL]
set tree_options [concat $tree_cells $::tree_skew_options]
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
clock_tree_synthesis -clk_nets [list [$tap_net getName] axi_clk] {*}$tree_options

# each group's gates onto the leaf of its first gate
foreach group $gate_groups {
    set leaf [[[$block findInst [lindex $group 0]] findITerm CLK] getNet]
    foreach name [lrange $group 1 end] {
        set pin [[$block findInst $name] findITerm CLK]
        $pin disconnect
        $pin connect $leaf
    }
}
estimate_parasitics -placement

# Late arrivals at the flops of a clock, at one corner. Flop and latch clock pins are named CLK
# in the kit, which leaves out the macros' clk.
proc flop_arrivals {clock corner} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[string match */CLK [get_full_name $pin]]} {
            lappend arrivals [clock_arrival $pin $corner]
        }
    }
    return $arrivals
}

# axi_clk. Its tree is short, so buffers at its root bring its flops to the mean arrival of
# the clk flops at the slow corner; paths between the two clocks then see no offset. Buffers
# of the tree's own kind keep the two clocks together at the fast corner too, where delay
# cells slow down less.
set clk_mean_ss [mean [flop_arrivals clk ss]]
set delay_cell BUFx2_ASAP7_75t_SL
set delay_count 0
lassign [pin_centre [lindex [[$block findBTerm axi_clk] getBPins] 0]] axi_x axi_y
while {[set axi_mean_ss [mean [flop_arrivals axi_clk ss]]] < $clk_mean_ss - 5.0} {
    set delay [insert_buffer -net axi_clk -buffer_cell $delay_cell -buffer_name axi_clk_delay -net_name axi_clk_delay]
    place_on_row $delay [expr {$axi_x + 2.0 + 0.5 * $delay_count}] $axi_y
    set_dont_touch [$delay getName]
    incr delay_count
    estimate_parasitics -placement
    if {$delay_count > 40} {
        error "axi_clk still reaches its flops at $axi_mean_ss ps against $clk_mean_ss ps"
    }
}
puts "axi_clk delay cells: $delay_count, mean arrival [format %.1f $axi_mean_ss] ps against [format %.1f $clk_mean_ss] ps"

# Macro clock pins. The 16 macros get a small tree of their own from the trunk's end, so that
# they lead their input flops and most of the 50 ps hold at their inputs is met by skew. Each
# ps of lead saves delay cells on some of the 1,696 macro inputs, so the lead is bounded by the
# skew limit alone: buffers at the root delay the macros only while the skew at the slow corner,
# from the earliest macro to the latest flop, is over 72 ps. The other 8 ps of the 80 ps limit
# are kept for the routed tree.
set skew_budget 72.0
set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] macro_clock_root]
set root_x [expr {$centre_x + 3.0}]
set root_y $centre_y
place_on_row $macro_root $root_x $root_y
set macro_net [odb::dbNet_create $block macro_clock]
[$macro_root findITerm A] connect $tap_net
[$macro_root findITerm Y] connect $macro_net
foreach pin $macro_tree_pins {
    $pin connect $macro_net
}
global_connect
clock_tree_synthesis -clk_nets [list macro_clock] {*}$tree_options
estimate_parasitics -placement

# Input flops of each macro, by their clock pins
set macro_flops {}
foreach pin $macro_clock_pins {
    set inputs {}
    foreach iterm [[$pin getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
            lappend inputs [get_pins [$iterm getName]]
        }
    }
    set flop_pins {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[string match */CLK [get_full_name $start]]} {
            lappend flop_pins $start
        }
    }
    dict set macro_flops $pin $flop_pins
}

# Mean lead of the macros over their input flops at one corner
proc macro_lead {corner} {
    set leads {}
    dict for {pin flops} $::macro_flops {
        set flop_mean [mean [lmap flop $flops {clock_arrival $flop $corner}]]
        lappend leads [expr {$flop_mean - [clock_arrival [get_pins [$pin getName]] $corner]}]
    }
    mean $leads
}

# Skew of clk at the slow corner over its flops and the macro clock pins
proc slow_skew {} {
    set arrivals [flop_arrivals clk ss]
    foreach pin $::macro_clock_pins {
        lappend arrivals [clock_arrival [get_pins [$pin getName]] ss]
    }
    expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

set clock_cells [list $trunk_north $trunk_centre $macro_root {*}$macro_gates]
if {$gated_macros} {
    set_dont_touch [lmap gate $macro_gates {$gate getName}]
    puts "macro clock gates: [llength $macro_gates] on the macro tree, each beside its macro's clock pin"
}

# Early and late arrival of a rising clock edge at a pin, at one corner
proc clock_arrival_range {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] ($corner)"
    }
    list $early $late
}

# The macro tree as it stands, at both corners: each macro's clock arrival and the mean arrival
# of its input flops, the earliest macro, the macros' mean and the skew at the slow corner
proc macro_tree_state {} {
    set state [dict create skew_ss [slow_skew]]
    foreach corner {ff ss} {
        set macros {}
        set leads {}
        dict for {pin flops} $::macro_flops {
            set flop_mean [mean [lmap flop $flops {clock_arrival $flop $corner}]]
            set macro [clock_arrival [get_pins [$pin getName]] $corner]
            dict set state lead_$corner [[$pin getInst] getName] [expr {$flop_mean - $macro}]
            lappend macros $macro
            lappend leads [expr {$flop_mean - $macro}]
        }
        dict set state earliest_$corner [tcl::mathfunc::min {*}$macros]
        dict set state macro_mean_$corner [mean $macros]
        dict set state lead_mean_$corner [mean $leads]
        dict set state lead_min_$corner [tcl::mathfunc::min {*}$leads]
        dict set state lead_max_$corner [tcl::mathfunc::max {*}$leads]
    }
    return $state
}

proc state_line {name state} {
    format "state %-8s skew_ss %.1f lead_ff mean %.1f min %.1f max %.1f lead_ss mean %.1f min %.1f max %.1f\
        macro_spread_ff %.1f macro_spread_ss %.1f" $name [dict get $state skew_ss] \
        [dict get $state lead_mean_ff] [dict get $state lead_min_ff] [dict get $state lead_max_ff] \
        [dict get $state lead_mean_ss] [dict get $state lead_min_ss] [dict get $state lead_max_ss] \
        [expr {[dict get $state macro_mean_ff] - [dict get $state earliest_ff]}] \
        [expr {[dict get $state macro_mean_ss] - [dict get $state earliest_ss]}]
}

# The stage's lead report: the lead of each macro over its own input flops at each step, and
# the budget of the mean lead from the first step to the last. The mean lead is the input flops'
# mean less the earliest macro less the macros' spread over it, so its change splits into what
# the flops moved, what the earliest macro moved (the tap, up to the skew budget) and what the
# spread gave. Taking the macros' branch above the centre buffer takes that buffer off the
# common path of each macro and its input flops, whose early and late delays the fast corner's
# hold checks no longer cancel.
proc write_lead_report {file states} {
    set names [dict keys $states]
    set first [dict get $states [lindex $names 0]]
    set last [dict get $states [lindex $names end]]
    set report [open $file w]
    puts $report "# lead of each macro over the mean of its input flops (ps, the stage's estimate) at each step:"
    puts $report "# [join $names {, }]"
    foreach name $names {
        puts $report [state_line $name [dict get $states $name]]
    }
    puts $report "# macro, then lead at FF and at SS at each step"
    foreach macro [dict keys [dict get $first lead_ff]] {
        set line "macro $macro"
        foreach corner {ff ss} {
            append line " $corner"
            foreach name $names {
                append line [format " %.1f" [dict get $states $name lead_$corner $macro]]
            }
        }
        puts $report $line
    }
    foreach corner {ff ss} {
        set flops {}
        foreach state [list $first $last] {
            lappend flops [expr {[dict get $state lead_mean_$corner] + [dict get $state macro_mean_$corner]}]
        }
        set flops_moved [expr {[lindex $flops 1] - [lindex $flops 0]}]
        set tap [expr {[dict get $first earliest_$corner] - [dict get $last earliest_$corner]}]
        set spread [expr {([dict get $first macro_mean_$corner] - [dict get $first earliest_$corner]) -
                          ([dict get $last macro_mean_$corner] - [dict get $last earliest_$corner])}]
        set total [expr {[dict get $last lead_mean_$corner] - [dict get $first lead_mean_$corner]}]
        puts $report [format "budget %s mean lead %.1f to %.1f: earliest macro %+.1f, spread %+.1f, input flops %+.1f, total %+.1f" \
            $corner [dict get $first lead_mean_$corner] [dict get $last lead_mean_$corner] $tap $spread $flops_moved $total]
    }
    set centre [$::trunk_centre getName]
    lassign [clock_arrival_range [get_pins $centre/A] ff] in_early in_late
    lassign [clock_arrival_range [get_pins $centre/Y] ff] out_early out_late
    puts $report [format "common path at ff: the centre buffer's late less early delay, %.2f ps, is no longer removed from hold at the macro inputs" \
        [expr {($out_late - $out_early) - ($in_late - $in_early)}]]
    close $report
}

# A macro that the tree brings well ahead of the others spends the skew budget alone. Each
# macro more than 2 ps ahead of the macros' median at the slow corner gets a buffer ahead of
# its gate, of the size that brings it nearest the median, or none where no size does.
proc trim_early_macros {} {
    set arrivals [lmap pin $::macro_clock_pins {clock_arrival [get_pins [$pin getName]] ss}]
    set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
    set trims {}
    foreach pin $::macro_clock_pins gate $::macro_gates arrival $arrivals {
        if {$arrival > $median - 2.0} {
            continue
        }
        set clock_pin [$gate findITerm CLK]
        unset_dont_touch [$gate getName]
        set input [$clock_pin getNet]
        set name macro_clock_trim_[llength $trims]_[string map {. _} [[$pin getInst] getName]]
        set name [regsub -all {[^A-Za-z0-9_]} $name {}]
        set trim [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] $name]
        set output [odb::dbNet_create $::block ${name}_clock]
        $clock_pin disconnect
        [$trim findITerm A] connect $input
        [$trim findITerm Y] connect $output
        $clock_pin connect $output
        global_connect
        lassign [pin_centre $clock_pin] x y
        place_on_row $trim [expr {$x - 1.0}] $y
        set best_size ""
        set best_error [expr {$median - $arrival}]
        foreach size {BUFx12f BUFx8 BUFx6f BUFx4 BUFx3 BUFx2} {
            $trim swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
            estimate_parasitics -placement
            set error [expr {abs([clock_arrival [get_pins [$pin getName]] ss] - $median)}]
            if {$error < $best_error} {
                set best_error $error
                set best_size $size
            }
        }
        if {$best_size eq ""} {
            $clock_pin disconnect
            odb::dbInst_destroy $trim
            $clock_pin connect $input
            odb::dbNet_destroy $output
        } else {
            $trim swapMaster [[ord::get_db] findMaster ${best_size}_ASAP7_75t_SL]
            set_dont_touch [$trim getName]
            lappend trims $trim
        }
        set_dont_touch [$gate getName]
        estimate_parasitics -placement
        puts [format "macro %s: %.1f ps at SS against the median %.1f, trim %s" [[$pin getInst] getName] $arrival \
            $median [expr {$best_size eq "" ? "none" : $best_size}]]
    }
    return $trims
}

# With the gates, each gate adds its delay between the macro tree and the macro pin, and the
# macro root, at its strongest, still left the skew under its budget (release 1.4). So the
# macro root takes its clock from the trunk ahead of the centre buffer, which brings the
# macros about one buffer earlier, and the macro tree is built again to a skew target of its
# own, so that the budget is spent on the macros together instead of on the earliest one.
# The loop below then delays them until the skew is back at its budget. Each step is measured
# for the stage's lead report.
if {$gated_macros} {
    set lead_states [list before [macro_tree_state]]
    puts [state_line before [dict get $lead_states before]]

    # The trunk runs from the clk pin down to the centre between the two rows of gates, so
    # the root moves up onto it, level with the gates
    set root_y [mean [lmap gate $macro_gates {lindex [pin_centre [$gate findITerm CLK]] 1}]]
    place_on_row $macro_root $root_x $root_y
    [$macro_root findITerm A] disconnect
    [$macro_root findITerm A] connect [[$trunk_centre findITerm A] getNet]
    estimate_parasitics -placement
    lappend lead_states tap [macro_tree_state]
    puts [state_line tap [dict get $lead_states tap]]

    clock_tree_synthesis -clk_nets [list macro_clock] {*}[concat $tree_cells $::macro_tree_skew_options]
    estimate_parasitics -placement
    lappend lead_states balanced [macro_tree_state]
    puts [state_line balanced [dict get $lead_states balanced]]

    set trims [trim_early_macros]
    lappend clock_cells {*}$trims
    lappend lead_states trimmed [macro_tree_state]
    puts "macro clock trim buffers: [llength $trims]"
    puts [state_line trimmed [dict get $lead_states trimmed]]
}
puts "macro clock tree: skew [format %.1f [slow_skew]] ps at SS, mean lead [format %.1f [macro_lead ff]] ps at FF"

# A delay buffer moves the macros by about 20 ps at SS, too coarse a step on its own, so the
# root is first made weaker one size at a time, and each delay buffer starts the sizes again.
set root_sizes {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4 BUFx3 BUFx2}
set root_size 0
set delay_count 0
while {[slow_skew] > $skew_budget} {
    if {$root_size < [llength $root_sizes] - 1} {
        incr root_size
    } else {
        set delay [insert_buffer -load_pins [get_pins [$macro_root getName]/A] -buffer_cell $delay_cell \
                       -buffer_name macro_clock_delay -net_name macro_clock_delay]
        place_on_row $delay [expr {$root_x + 0.5 * $delay_count}] [expr {$root_y + 0.3}]
        set_dont_touch [$delay getName]
        lappend clock_cells $delay
        incr delay_count
        set root_size 0
        if {$delay_count > 20} {
            error "the clock still spreads over [format %.1f [slow_skew]] ps at SS"
        }
    }
    $macro_root swapMaster [[ord::get_db] findMaster [lindex $root_sizes $root_size]_ASAP7_75t_SL]
    estimate_parasitics -placement
}
set_dont_touch [$macro_root getName]
puts "macro clock root [[$macro_root getMaster] getName], delay cells: $delay_count, skew [format %.1f [slow_skew]] ps at SS,\
    mean lead [format %.1f [macro_lead ff]] ps at FF"

if {$gated_macros} {
    lappend lead_states after [macro_tree_state]
    write_lead_report $out/macro_lead.rpt $lead_states
}

set report [open $out/macro_clocks.rpt w]
puts $report "# macro input_flops flop_mean_ff flop_mean_ss macro_ff macro_ss lead_ff lead_ss"
dict for {pin flops} $macro_flops {
    set flop_ff [mean [lmap flop $flops {clock_arrival $flop ff}]]
    set flop_ss [mean [lmap flop $flops {clock_arrival $flop ss}]]
    set macro_ff [clock_arrival [get_pins [$pin getName]] ff]
    set macro_ss [clock_arrival [get_pins [$pin getName]] ss]
    puts $report [format "%s %d %.1f %.1f %.1f %.1f %.1f %.1f" [[$pin getInst] getName] [llength $flops] $flop_ff $flop_ss \
        $macro_ff $macro_ss [expr {$flop_ff - $macro_ff}] [expr {$flop_ss - $macro_ss}]]
}
close $report
detailed_placement
foreach inst $clock_cells {
    $inst setPlacementStatus LOCKED
}

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Scan chains ordered again by clock leaf, ahead of hold repair
proc fast_arrival {iterm} {
    clock_arrival [get_pins [$iterm getName]] ff
}
restitch_scan_chains $out/scan_chains.rpt fast_arrival
detailed_placement
estimate_parasitics -placement

# Setup and hold repair against the flow's constraints, whose free test pins give shift paths
# hold repair too. The kit's delay cells, barred for data, take half as many cells as buffers do.
repair_timing -setup
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_SL HB*xp67_ASAP7_75t_L}]
# Hold is repaired 10 ps beyond the uncertainty, because the chip's flat timing reads hold
# across a block's edge a few ps worse than the block alone. Only ends that miss the margin are
# mended here: padding the narrow ones too, on wire estimates, added about 750 cells, most of
# them on the macro inputs, that the routed block does not need.
repair_timing -hold -hold_margin 10 {*}$::hold_repair_options
keep_port_buffers
detailed_placement
check_placement -verbose

report_cells $out/cells.rpt
report_design_area

set report [open $out/clock.rpt w]
foreach corner {ss ff} {
    foreach clock {clk axi_clk} {
        set arrivals [flop_arrivals $clock $corner]
        puts $report [format "%s %s flops %d min %.1f mean %.1f max %.1f" $corner $clock [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
}
close $report
report_clock_skew >> $out/clock.rpt

group_path -name test_pins -from [get_ports {scan_mode scan_en mbist_en}]
report_worst_slack -max -digits 1 > $out/timing.rpt
report_tns -max -digits 1 >> $out/timing.rpt
report_worst_slack -min -digits 1 >> $out/timing.rpt
report_tns -min -digits 1 >> $out/timing.rpt
report_checks -path_delay max -corner ss -group_path_count 30 -format end >> $out/timing.rpt
report_checks -path_delay min -corner ff -group_path_count 30 -format end >> $out/timing.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1 >> $out/timing.rpt

write_db $out/$top.odb
write_def $out/$top.def
estimate_parasitics -placement -spef_file $out/$top.spef
puts "clock: [expr {[clock seconds] - $stage_start}] s"
