# Abstract of the routed block, its parasitics, or the constraints of one mode at one corner

set out $::env(VIEW_DIR)
set view $::env(VIEW)

# The parasitics and the constraints are written in openroad from the routed DEF, because that
# is how sign-off extracts and times the block. The router's own extraction gave about 7% more
# wire capacitance, and its timer chose other registers as the ports' reference.
if {$view in {spef sdc}} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set top europa_tag
    foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
                 fakeram_256x128.lef fakeram_256x64.lef} {
        read_lef $platform/lef/$lef
    }

    if {$view eq "spef"} {
        read_def $::env(DEF_IN)

        # via resistances of the kit, in kohm, as its setRC.tcl gives them
        set rc [open $platform/setRC.tcl]
        set vias 0
        foreach line [split [read $rc] \n] {
            if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer kohm]} {
                [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000}]
                incr vias
            }
        }
        close $rc
        if {$vias == 0} {
            error "no via resistance in $platform/setRC.tcl"
        }

        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out/$top.spef
        exit
    }

    # One corner a session. The ports count from the register nearest the mean clock arrival
    # at every corner loaded, and sign-off loads one.
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    set kit_corner [string toupper $corner]
    foreach vt {LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $kit_corner]
        }
        # clock gates that pass the clock with the test enable held at 1, see tools/views.mk
        read_liberty $::env(VIEW_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    }
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_def $::env(DEF_IN)
    read_spef $out/$top.spef
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc

    # The file states its units, so that a session whose first library counts in ns (as the
    # fakeram views do) warns rather than reading every figure a thousand times too large
    set file $out/${top}_${mode}_$corner.sdc
    set_cmd_units -time ps -capacitance fF
    write_sdc -no_timestamp $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set channel [open $file w]
    puts -nonewline $channel [regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF"]
    close $channel
    exit
}

source [file join [file dirname [info script]] setup.tcl]

if {$view ne "lef"} {
    error "unknown view '$view', not lef, spef or sdc"
}

# Every layer that the block uses is closed over the whole die, since M1 to M7 carry its
# signals and M8 its own mesh
write_abstract_lef -bloat_occupied_layers $out/$top.lef

# M9 holds nothing but the supply pins, and the top's M9 straps must land on them, so its
# obstruction is taken out
set channel [open $out/$top.lef]
set lines [split [read -nonewline $channel] \n]
close $channel
set kept {}
set in_obstruction 0
set skip 0
foreach line $lines {
    if {[regexp {^  OBS} $line]} {
        set in_obstruction 1
    } elseif {[regexp {^  END} $line]} {
        set in_obstruction 0
        set skip 0
    } elseif {[regexp {^ +LAYER (\S+) ;} $line -> layer]} {
        set skip [expr {$in_obstruction && $layer eq "M9"}]
    }
    if {!$skip} {
        lappend kept $line
    }
}
set channel [open $out/$top.lef w]
puts $channel [join $kept \n]
close $channel
