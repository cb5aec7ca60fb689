# The block's LEF and Liberty at one corner, read back as a chip top reads them: linked under a
# small top that ties every port out, and timed with the block's own port budgets

set corner $::env(READBACK_CORNER)
set block europa_tag
set top europa_tag_top
set work $::env(READBACK_WORK)
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "readback FAIL: $message"
}

# bit names of a port or a bus range
proc bits_of {name msb lsb} {
    if {$msb eq ""} {
        return [list $name]
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set bits {}
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# ports of the hand-off netlist: name, direction and range
set ports {}
set channel [open $::env(READBACK_NETLIST)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line \
             -> direction msb lsb name]} {
        lappend ports [list $name $direction $msb $lsb]
    } elseif {[regexp {^\s*endmodule} $line]} {
        break
    }
}
close $channel
if {![llength $ports]} {
    error "no port found in $::env(READBACK_NETLIST)"
}

set bits {}
foreach port $ports {
    lassign $port name direction msb lsb
    lappend bits {*}[bits_of $name $msb $lsb]
}

# the top: every block port tied to a top port of the same name and width
set channel [open $work/$top.v w]
puts $channel "module $top ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
    lassign $port name direction msb lsb
    puts $channel [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $channel "  $block u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $channel "endmodule"
close $channel

# bits that may go without arcs
set unused {}
set channel [open $::env(READBACK_UNUSED)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\w+)(?:\[(\d+):(\d+)\])?\s+(\S.*)$} $line -> name msb lsb reason]} {
        error "$::env(READBACK_UNUSED): cannot read '$line'"
    }
    foreach bit [bits_of $name $msb $lsb] {
        dict set unused $bit $reason
    }
}
close $channel

source [file join [file dirname [info script]] readback_kit.tcl]

utl::teeStringBegin
read_lef $::env(READBACK_BLOCK_LEF)
read_liberty $::env(READBACK_BLOCK_LIBERTY)
read_verilog $work/$top.v
link_design $top
read_sdc constraints/func.sdc
check_setup -verbose -unconstrained_endpoints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set session [utl::teeStringEnd]

# LEF pins against the netlist's ports
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
    error "the LEF has no macro $block"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set lef_pins [$mterm getName] 1
    }
}
foreach bit $bits {
    if {![dict exists $lef_pins $bit]} {
        fail "port $bit has no pin in the LEF"
    }
}
dict for {pin _} $lef_pins {
    if {$pin ni $bits} {
        fail "LEF pin $pin is no port of the netlist"
    }
}

# Liberty ports and their arcs
set cell [sta::find_liberty_cell $block]
if {$cell eq "NULL"} {
    error "the Liberty view has no cell $block"
}
set liberty_bits {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} continue
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            dict set liberty_bits [[$members next] name] 1
        }
        $members finish
    } else {
        dict set liberty_bits [$port name] 1
    }
}
$iterator finish
set timed {}
foreach arcs [$cell timing_arc_sets] {
    foreach end {from to} {
        if {[$arcs $end] ne "NULL"} {
            dict set timed [[$arcs $end] name] 1
        }
    }
}
foreach bit $bits {
    if {![dict exists $liberty_bits $bit]} {
        fail "port $bit is not in the Liberty view"
    } elseif {[dict exists $timed $bit] && [dict exists $unused $bit]} {
        fail "port $bit has arcs, but the list of unused ports names it"
    } elseif {![dict exists $timed $bit] && ![dict exists $unused $bit]} {
        fail "port $bit has no timing arc or check in the Liberty view"
    }
}
dict for {bit reason} $unused {
    if {$bit ni $bits} {
        fail "the list of unused ports names $bit, which is no port"
    }
}
dict for {bit _} $liberty_bits {
    if {$bit ni $bits} {
        fail "Liberty port $bit is no port of the netlist"
    }
}

# Warnings and unconstrained endpoints. An output with no arc is an unconstrained endpoint of
# the top, which is expected of a listed bit alone.
set listing 0
set listed 0
foreach line [split $session \n] {
    if {[regexp {^(\[WARNING [A-Z]+-\d+\]|Warning:) There are (\d+) unconstrained endpoints} $line -> _ count]} {
        set listing 1
    } elseif {[regexp {^(\[WARNING [A-Z]+-\d+\]|Warning:)} $line]} {
        set listing 0
        fail "warning: $line"
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> endpoint]} {
        incr listed
        if {![dict exists $unused $endpoint]} {
            fail "unconstrained endpoint $endpoint"
        }
    } else {
        set listing 0
    }
}
if {[info exists count] && $count != $listed} {
    fail "$count unconstrained endpoints reported, $listed listed by name"
}

set with_arcs [llength [lmap bit $bits {expr {[dict exists $timed $bit] ? $bit : [continue]}}]]
puts "readback: [llength $bits] port bits, $with_arcs with arcs, [dict size $unused] listed as unused"
if {[llength $failures]} {
    error "[llength $failures] read-back failures of the LEF and the $corner Liberty view"
}
puts "readback PASS: LEF and $corner Liberty view"
