# Worst slack of the paths from and to each port, in one mode at one corner

set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)
if {$mode ni {func mbist shift}} {
    error "PORT_MODE is '$mode', not func, mbist or shift"
}
if {$corner ni {ss ff}} {
    error "PORT_CORNER is '$corner', not ss or ff"
}
foreach file [list $::env(PORT_DEF) $::env(PORT_SPEF) constraints/$mode.sdc] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
set ::env(READBACK_LIBERTY) $::env(PORT_LIBERTY)
source [file join [file dirname [info script]] readback_kit.tcl]

# Session as sign-off times the routed block. A warning while the SPEF is read means that it
# does not belong to this DEF.
read_def $::env(PORT_DEF)
utl::teeStringBegin
read_spef $::env(PORT_SPEF)
set spef_messages [utl::teeStringEnd]
if {[regexp -line {^\[WARNING [A-Z]+-\d+\].*$} $spef_messages warning]} {
    error "reading $::env(PORT_SPEF): $warning"
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Parasitics on every driven net that has a load. Unused input ports and unused adder outputs
# have no wire, so no parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no count of unannotated drivers in the parasitic annotation report"
}
set loaded 0
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    if {[string first / $name] >= 0} {
        set net [get_nets -of_objects [get_pins $name]]
    } else {
        set net [get_nets -quiet $name]
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        puts "no parasitics on the net of $name"
        incr loaded
    }
}
puts "unannotated drivers: $unannotated, of which $loaded have loads"
if {$loaded > 0} {
    error "$loaded drivers with loads have no parasitics from $::env(PORT_SPEF)"
}

# Setup at SS, hold at FF
set side [expr {$corner eq "ss" ? "max" : "min"}]
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set out [open $::env(PORT_RESULT) w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_sources} {
        continue
    }
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    set worst ""
    foreach end $ends {
        set slack [expr {[get_property $end slack]}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    puts $out [format "%s %s %s %s" $name $direction $side [expr {$worst eq "" ? "none" : [format %.2f $worst]}]]
}
close $out
puts "port slack: mode $mode corner $corner written to $::env(PORT_RESULT)"
