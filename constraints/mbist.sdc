# Europa-TAG memory BIST mode
set timing_mode mbist
source constraints/clocks.tcl

# mode pins
# BIST mode stays on for the whole March run.
set_case_analysis 1 [get_ports mbist_en]
# Scan logic is idle during BIST.
set_case_analysis 0 [get_ports scan_mode]
# No shift during BIST.
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.tcl
