# Final layout: fill, the hand-off files, and timing on extracted wires

source [file join [file dirname [info script]] setup.tcl]
source $::env(PNR_HOOKS)

set out $::env(STAGE_DIR)
set block [ord::get_db_block]

report_cells $out/cells.rpt

# Every gap in the rows is filled, with fillers of the threshold voltage of the cells beside it,
# so that the wells and implants run through
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
set violations [router_violations $out/drc.rpt]
puts "router violations after fill: $violations"
set wiring_faults [wiring_faults]
puts "wiring faults: $wiring_faults"
if {$violations > 0 || $wiring_faults > 0} {
    error "the filled layout has $violations router violations and $wiring_faults wiring faults"
}

# Extraction drops the router's patches, so the layout is written first
write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells {FILLER*} $out/$top.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::extraction_options
write_spef $out/$top.spef
foreach corner {ss ff} {
    read_spef -corner $corner $out/$top.spef
}

# The constraints take the register nearest the mean clock arrival as the ports' reference,
# so they are read once the wires are extracted
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

group_path -name test_pins -from [get_ports {scan_mode scan_en mbist_en}]
set report $out/timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew >> $report
report_checks -path_delay max -corner ss -group_path_count 30 -format end >> $report
report_checks -path_delay min -corner ff -group_path_count 30 -format end >> $report
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1 >> $report
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
puts "final: [expr {[clock seconds] - $stage_start}] s"
