# Abstract of the routed block, or the constraints of one mode

source [file join [file dirname [info script]] setup.tcl]

set out $::env(VIEW_DIR)
set view $::env(VIEW)

proc rewrite_lines {file script} {
    set channel [open $file]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    set channel [open $file w]
    puts $channel [join [uplevel 1 [list lmap line $lines $script]] \n]
    close $channel
}

if {$view eq "lef"} {
    # Every layer that the block uses is closed over the whole die, since M1 to M7 carry its
    # signals and M8 its own mesh
    write_abstract_lef -bloat_occupied_layers $out/$top.lef

    # M9 holds nothing but the supply pins, and the top's M9 straps must land on them, so its
    # obstruction is taken out
    set in_obstruction 0
    set skip 0
    rewrite_lines $out/$top.lef {
        if {[regexp {^  OBS} $line]} {
            set in_obstruction 1
        } elseif {[regexp {^  END} $line]} {
            set in_obstruction 0
            set skip 0
        } elseif {[regexp {^ +LAYER (\S+) ;} $line -> layer]} {
            set skip [expr {$in_obstruction && $layer eq "M9"}]
        }
        if {$skip} continue
        set line
    }
} else {
    # The ports count from this layout's mean clock arrival, so the wires are read first, at
    # both corners, and the reference register is the one nearest the mean at both
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(SPEF_IN)
    }
    set ::clock_tree_built 1
    read_sdc constraints/$view.sdc

    write_sdc $out/${top}_$view.sdc

    # The drivers are named by cell alone, as in the source, so that the file also reads in a
    # session with the fast libraries only
    rewrite_lines $out/${top}_$view.sdc {
        if {[string match set_driving_cell* $line]} {
            regsub { -library \S+} $line {} line
        }
        set line
    }
}
