# Layout picture of a placed or routed design, from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF_IN)

# Optionally a window of the die, in um, with some instances and nets marked (an ECO's spares)
set window {}
if {[info exists ::env(PICTURE_AREA)]} {
    set window [list -area $::env(PICTURE_AREA)]
}
if {[info exists ::env(PICTURE_MARK)]} {
    set marks [open $::env(PICTURE_MARK)]
    set marked 0
    foreach line [split [read $marks] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        lassign $line instance cluster distance net
        incr marked
        set inst [[ord::get_db_block] findInst $instance]
        if {$inst eq "NULL"} {
            error "$::env(PICTURE_MARK): no instance $instance"
        }
        lappend boxes [$inst getBBox]
    }
    close $marks
    if {$marked == 0} {
        error "$::env(PICTURE_MARK) marks nothing"
    }
    # without a window, the marked cells and 40 um round them
    if {$window eq {}} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set x1 Inf; set y1 Inf; set x2 -Inf; set y2 -Inf
        foreach box $boxes {
            set x1 [expr {min($x1, [$box xMin] / double($dbu) - 40)}]
            set y1 [expr {min($y1, [$box yMin] / double($dbu) - 40)}]
            set x2 [expr {max($x2, [$box xMax] / double($dbu) + 40)}]
            set y2 [expr {max($y2, [$box yMax] / double($dbu) + 40)}]
        }
        set window [list -area [list $x1 $y1 $x2 $y2]]
    }
    # the marks, in um, for scripts/mark_picture.py to draw on the picture
    set listing [open $::env(PICTURE).marks w]
    puts $listing "window [lindex $window 1]"
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach box $boxes line [lsearch -all -inline -not -regexp [split [string trim [exec cat $::env(PICTURE_MARK)]] \n] {^#}] {
        puts $listing [format "mark %.2f %.2f %s" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                           [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [lindex $line 0]]
    }
    close $listing
}

# Cells, macros and pins, without supply wires, taps and names. Cells under a pixel are not
# drawn, so the picture is drawn large and scaled down afterwards.
save_image -width 1800 {*}$window \
    -display_option {Layers/* false} \
    -display_option {Layers/M4 true} \
    -display_option {Layers/M5 true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
