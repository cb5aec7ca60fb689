# Worst slack of one layout in one mode at one corner, over the whole block and through the pins
# that the fill-order change moves, timed as sign-off times the routed block

set mode $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)
if {$mode ni {func mbist shift}} {
    error "SLACK_MODE is '$mode', not func, mbist or shift"
}
if {$corner ni {ss ff}} {
    error "SLACK_CORNER is '$corner', not ss or ff"
}
foreach file [list $::env(SLACK_DEF) $::env(SLACK_SPEF) $::env(ECO_POINTS) constraints/$mode.sdc] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
set ::env(READBACK_LIBERTY) $::env(SLACK_LIBERTY)
source [file join [file dirname [info script]] readback_kit.tcl]

read_def $::env(SLACK_DEF)
utl::teeStringBegin
read_spef $::env(SLACK_SPEF)
set spef_messages [utl::teeStringEnd]
if {[regexp -line {^\[WARNING [A-Z]+-\d+\].*$} $spef_messages warning]} {
    error "reading $::env(SLACK_SPEF): $warning"
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
source $::env(ECO_POINTS)

proc worst {paths} {
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
}

# The four instance pins reconnected to the new gates (not ports of the block): before the
# change they hang on the old nets, after it on the gates' nets
set out [open $::env(SLACK_RESULT) w]
foreach side {max min} check {setup hold} {
    puts $out [format "block %s %s" $check [worst [find_timing_paths -path_delay $side -group_path_count 1]]]
    set pins {}
    foreach gate $eco_gates {
        foreach load [lindex $gate 4] {
            lappend pins [get_pins [join $load /]]
        }
    }
    puts $out [format "change %s %s" $check \
                   [worst [find_timing_paths -through $pins -path_delay $side -group_path_count 1]]]
}
close $out
puts "slack: mode $mode corner $corner written to $::env(SLACK_RESULT)"
