# One mode's hand-off constraints, read back on the hand-off netlist and parasitics at one corner

set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
if {$corner ni {ss ff}} {
    error "READBACK_CORNER is '$corner', not ss or ff"
}
set top europa_tag
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "readback FAIL: $message"
}

source [file join [file dirname [info script]] readback_kit.tcl]

# Every warning from here on is a failure: an object query that matches nothing, a net of the
# SPEF that the netlist lacks, a unit that differs from the libraries'
utl::teeStringBegin
read_verilog $::env(READBACK_NETLIST)
link_design $top
read_sdc $::env(READBACK_SDC)
read_spef $::env(READBACK_SPEF)
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
check_setup -verbose -unconstrained_endpoints
set session [utl::teeStringEnd]

# A tap cell has no Liberty view and needs none, since it has no signal pin
foreach line [split $session \n] {
    if {[regexp {^\[WARNING ORD-2011\] LEF master (\S+) has no liberty cell} $line -> name]} {
        set signals 0
        foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
            incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
        }
        if {$signals == 0} continue
    }
    if {[regexp {^(\[WARNING [A-Z]+-\d+\]|Warning:)} $line]} {
        fail "warning: $line"
    }
}

# worst slack, in ps
set slack(max) [expr {[sta::worst_slack_cmd max] * 1e12}]
set slack(min) [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "readback: mode %s corner %s worst setup %.3f ps, worst hold %.3f ps" $mode $corner $slack(max) $slack(min)]
report_checks -path_delay [expr {$corner eq "ss" ? "max" : "min"}] -format end -group_path_count 5

# Sign-off's figure for this mode: setup at SS, hold at FF, from a run on this same layout and
# these same constraints
if {[info exists ::env(SIGNOFF_OUT)]} {
    package require json
    set report $::env(SIGNOFF_OUT)/report.json
    if {![file readable $report]} {
        fail "no sign-off report $report"
    } else {
        set channel [open $report]
        set signoff [json::json2dict [read $channel]]
        close $channel
        set inputs [dict get $signoff inputs]
        foreach {file label} [list $::env(READBACK_DEF) "the routed DEF" constraints/$mode.sdc "constraints/$mode.sdc"] {
            set hash [lindex [exec sha256sum $file] 0]
            if {![dict exists $inputs $file]} {
                fail "sign-off's report does not list $label ($file) among its inputs"
            } elseif {[dict get $inputs $file] ne $hash} {
                fail "sign-off ran on another $label than these views ($file)"
            }
        }
        if {$corner eq "ss"} {
            set side max
            set figure setup_slack_${mode}_SS_ns
        } else {
            set side min
            set figure hold_slack_${mode}_FF_ns
        }
        if {![dict exists $signoff figures $figure]} {
            fail "sign-off's report has no figure $figure"
        } else {
            set reference [expr {[dict get $signoff figures $figure] * 1000}]
            set difference [expr {$slack($side) - $reference}]
            puts [format "readback: %s is %.3f ps at sign-off, %.3f ps here, %+.3f ps apart" \
                $figure $reference $slack($side) $difference]
            if {abs($difference) > 1.0} {
                fail [format "%s: %.3f ps here against %.3f ps at sign-off" $figure $slack($side) $reference]
            }
        }
    }
} else {
    fail "SIGNOFF_OUT is not set, so there is no sign-off figure to compare with"
}

if {[llength $failures]} {
    error "[llength $failures] read-back failures in mode $mode at $corner"
}
puts "readback PASS: mode $mode at $corner"
