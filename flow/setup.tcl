# Libraries, corners and the design of one stage

set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
set top europa_tag
set stage_start [clock seconds]

set_thread_count $::env(THREADS)

# Corners: SS for setup, FF for hold, LVT base with SLVT for repair
define_corners ss ff
foreach {corner kit_corner} {ss SS ff FF} {
    foreach vt {LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $libraries/asap7sc7p5t_[format $group $vt $kit_corner]
        }
    }

    # The macros have a typical view only, used at both corners
    read_liberty -corner $corner $libraries/fakeram_256x128.lib
    read_liberty -corner $corner $libraries/fakeram_256x64.lib
}

# Design: from the netlist at the floorplan, else from the previous stage
if {[info exists ::env(DB_IN)]} {
    read_db $::env(DB_IN)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram_256x64.lef
    read_verilog $::env(NETLIST)
    link_design $top
}

# Wire values of the kit
source $platform/setRC.tcl

# Signals on M2 to M7, with M8 and M9 left to the power mesh. A new floorplan sets them
# once it has tracks.
proc set_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}
if {[info exists ::env(DB_IN)]} {
    set_layers
}

# Weak cells crowd the pins, so the kit bars them. Flops without a scan twin and falling-edge
# flops are barred too, since every flop becomes a scan flop after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* ICGx*DC_*}

# Cell counts without taps and macros, by the first instance on each cell's path, and the
# utilization of the core with them
proc report_cells {file} {
    set cells 0
    set area 0.0
    set fixed_area 0.0
    set flops 0
    set slvt 0
    array set by_instance {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match TAPCELL* $name]} {
            set fixed_area [expr {$fixed_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
        if {[regexp {^(DFF|SDF)} $name]} {
            incr flops
        }
        if {[string match *_SL $name]} {
            incr slvt
        }
        set path {}
        foreach part [split [string map {\\ {}} [$inst getName]] .] {
            lappend path $part
            if {[string match u_* $part]} {
                break
            }
        }
        if {![string match u_* [lindex $path end]]} {
            set path (top)
        }
        incr by_instance([join $path .])
    }
    set report [open $file w]
    puts $report "cells $cells"
    puts $report "cell_area_um2 [format %.1f $area]"
    puts $report "flops $flops"
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / 1.0e6}]
    if {$core_area > 0} {
        puts $report "utilization [format %.3f [expr {($area + $fixed_area) / $core_area}]]"
    }
    puts $report "slvt_share [format %.3f [expr {double($slvt) / max($cells, 1)}]]"
    foreach top_instance [lsort [array names by_instance]] {
        puts $report [format "instance %-24s %6d" $top_instance $by_instance($top_instance)]
    }
    close $report
}

# Repair can move a load of an input's buffer onto the port's own net. Such loads go back behind
# the buffer, so that every input meets a buffer first; an input left without one stops the stage.
proc keep_port_buffers {} {
    foreach term [[ord::get_db_block] getBTerms] {
        set port_net [$term getNet]
        if {[$term getIoType] ne "INPUT" || [$port_net getName] in {clk axi_clk}} {
            continue
        }
        set buffers {}
        set others {}
        foreach load [$port_net getITerms] {
            if {[regexp {^(BUFx|HB)} [[[$load getInst] getMaster] getName]]} {
                lappend buffers $load
            } else {
                lappend others $load
            }
        }
        if {$others eq {}} {
            continue
        }
        if {$buffers eq {}} {
            error "input [$term getName] drives logic with no buffer"
        }
        set buffer [[lindex $buffers 0] getInst]
        set buffered [[$buffer findITerm Y] getNet]
        set touch [$port_net isDoNotTouch]
        $port_net setDoNotTouch 0
        foreach load $others {
            $load disconnect
            $load connect $buffered
            puts "[[$load getInst] getName]/[[$load getMTerm] getName] moved from [$term getName] behind [$buffer getName]"
        }
        $port_net setDoNotTouch $touch
    }
}
