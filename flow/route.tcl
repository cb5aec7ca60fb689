# Routing in two steps: global routing with repair on its wires, then detailed routing

source [file join [file dirname [info script]] setup.tcl]
source $::env(PNR_HOOKS)
set out $::env(STAGE_DIR)
set block [ord::get_db_block]

# The constraints take the register nearest the mean clock arrival as the ports' reference,
# so the wires are estimated before they are read
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Worst slacks and paths, with those from the free test pins in a group of their own
proc report_timing_to {file} {
    group_path -name test_pins -from [get_ports {scan_mode scan_en mbist_en}]
    report_worst_slack -max -digits 1 > $file
    report_tns -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -min -digits 1 >> $file
    report_checks -path_delay max -corner ss -group_path_count 30 -format end >> $file
    report_checks -path_delay min -corner ff -group_path_count 30 -format end >> $file
    report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} \
        -digits 1 >> $file
    report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew capacitance fanout} \
        -digits 1 >> $file
}

if {$::env(ROUTE_STEP) eq "global"} {
    # Each layer keeps some of its tracks for the detailed router's pin access and detours.
    # Without -allow_congestion the router stops on any overflow that it cannot remove.
    set_global_routing_layer_adjustment M2-M7 0.15
    global_route -congestion_report_file $out/congestion.rpt -verbose
    estimate_parasitics -global_routing

    # Repair on the global routes. Hold repair may use the kit's delay cells, as after the tree,
    # and mends only ends under the margin: padding every narrow end as well took 2,500 cells
    # against crosstalk that sign-off does not time.
    global_route -start_incremental
    repair_design
    repair_timing -setup
    unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_SL HB*xp67_ASAP7_75t_L}]
    repair_timing -hold -hold_margin 10 {*}$::hold_repair_options
    keep_port_buffers
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
    check_placement -verbose
    estimate_parasitics -global_routing

    # The kit's LEF has no antenna rules and the kit no diode, so a violation stops the flow
    set antennas [check_antennas -report_file $out/antenna.rpt]
    if {$antennas > 0} {
        error "$antennas antenna violations on the global routes"
    }

    report_cells $out/cells.rpt
    report_timing_to $out/timing.rpt
} else {
    set route_options {-bottom_routing_layer M2 -top_routing_layer M7}
    detailed_route -output_drc $out/drc.rpt {*}$route_options -verbose 1

    # Hold on extracted wires reads a few ps worse than on the global routes, so the ends that
    # come short of the 10 ps margin are repaired once more and routed again.
    unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_SL HB*xp67_ASAP7_75t_L}]
    repair_routed_hold 10 $platform/rcx_patterns.rules $route_options
    puts "router violations: [router_violations $out/drc.rpt]"
    puts "antenna violations: [check_antennas -report_file $out/antenna.rpt]"
    puts "wiring faults: [wiring_faults]"
    report_cells $out/cells.rpt
    report_timing_to $out/timing.rpt
}

write_db $out/$top.odb
write_def $out/$top.def
puts "route $::env(ROUTE_STEP): [expr {[clock seconds] - $stage_start}] s"
