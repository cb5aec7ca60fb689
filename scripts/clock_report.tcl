# Clock arrival at every register and macro clock pin, at one corner
#
# Inputs from the environment: CORNER (ss or ff), DEF_FILE, SDC_FILE, REPORT,
# and SPEF_FILE once the design is routed. One corner a session, because a
# pin's arrival property is the worst over all corners that are loaded.

set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
set corner $::env(CORNER)
set kit_corner [string toupper $corner]

# libraries of the corner
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $libraries/asap7sc7p5t_[format $group $vt $kit_corner]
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

# parasitics
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# sinks: edge-triggered registers, and every clock pin of a macro
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] flop
}
foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$instance getName]]] {
        if {[get_property $pin is_register_clock]} {
            dict set sinks [get_full_name $pin] macro
        }
    }
}

# Arrivals are written in ps and count from the clock's rise edge, which must be at zero
foreach clock [all_clocks] {
    if {[lindex [$clock waveform] 0] != 0} {
        error "clock [get_property $clock name] does not rise at zero"
    }
}
set_cmd_units -time ps
set report [open $::env(REPORT) w]
puts $report "corner $corner"
puts $report "unit ps"
puts $report "# pin kind clock late_rise early_rise"
dict for {name kind} $sinks {
    set pin [get_pins $name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        puts $report "$name $kind none - -"
        continue
    }
    set clock_names [lsort [lmap item $clocks {get_property $item name}]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        puts $report "$name $kind [join $clock_names +] - -"
        continue
    }
    puts $report [format "%s %s %s %.2f %.2f" $name $kind [join $clock_names +] $late $early]
}
close $report
puts "clock arrivals of [dict size $sinks] pins written to $::env(REPORT)"
