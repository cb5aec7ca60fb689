# Europa-TAG functional mode
set timing_mode func
source constraints/clocks.tcl

# mode pins
# Scan logic is idle in functional operation.
set_case_analysis 0 [get_ports scan_mode]
# No shift in functional operation.
set_case_analysis 0 [get_ports scan_en]
# BIST mode is off in functional operation.
set_case_analysis 0 [get_ports mbist_en]

source constraints/ports.tcl
