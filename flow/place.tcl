# Placement in two steps: global placement with the scan chains, then spare cells, port buffers,
# repair, legal placement and setup repair

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_sdc $::env(SDC_FILE)

set out $::env(STAGE_DIR)
set block [ord::get_db_block]

if {$::env(PLACE_STEP) eq "global"} {
    # Cells take about a third of the free rows, and this density keeps related logic together
    set placement_density 0.6
    global_placement -timing_driven -density $placement_density
    stitch_scan_chains $out/scan_chains.rpt
} else {
    source [file join [file dirname [info script]] spares.tcl]
    buffer_ports

    # Port nets are dont_touch from here on, so that no repair removes a port's buffer or moves
    # a load onto the port. The clock ports are left to the tree.
    set port_nets {}
    foreach term [$block getBTerms] {
        set port_net [$term getNet]
        if {[$port_net getSigType] eq "SIGNAL" && [$port_net getName] ni {clk axi_clk}} {
            lappend port_nets [get_nets [$port_net getName]]
        }
    }
    set_dont_touch $port_nets
    repair_design
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup
    detailed_placement
    keep_port_buffers
    check_placement -verbose

    report_cells $out/cells.rpt
    report_design_area

    # Setup at the slow corner, with paths from the free test pins in a group of their own so
    # that the functional paths show
    group_path -name test_pins -from [get_ports {scan_mode scan_en mbist_en}]
    estimate_parasitics -placement
    report_worst_slack -max -digits 1 > $out/timing.rpt
    report_tns -max -digits 1 >> $out/timing.rpt
    report_checks -path_delay max -corner ss -group_path_count 30 -format end >> $out/timing.rpt
    report_checks -path_delay max -corner ss -group_path_count 30 -format short >> $out/timing.rpt
    report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} \
        -digits 1 >> $out/timing.rpt
    write_verilog $out/$top.v
}

write_db $out/$top.odb
write_def $out/$top.def
puts "place $::env(PLACE_STEP): [expr {[clock seconds] - $stage_start}] s"
