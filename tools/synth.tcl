# gatesyn script: europa_tag at the slow corner in LVT cells

set top europa_tag
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# Slow corner, LVT; the macros come last, since the first library sets the units
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
    read_liberty $libraries/asap7sc7p5t_$group
}
read_liberty $libraries/fakeram_256x128.lib
read_liberty $libraries/fakeram_256x64.lib

# Flops with a scan twin only: the layout swaps each for its twin. The clock gates that the
# RTL instantiates stay; none are inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*}

# Wires of the kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

read_rtl -top $top -parameter MQ_DEPTH=$::env(MQ_DEPTH) {*}$::env(RTL_FILES)

# Registers pair by name with the RTL for sign-off and equivalence, with their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules stay as groups of cells for the counts; logic is still optimised across them
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
synthesize

report_results > $out/results.rpt
report_cell_usage > $out/cells_by_module.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist -flat -paths $out/$top.v
