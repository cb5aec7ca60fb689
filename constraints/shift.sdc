# Europa-TAG scan shift mode
set timing_mode shift
source constraints/clocks.tcl

# mode pins
# Scan mode turns every clock gate on, holds the macros' chip enables low and
# bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# The chains shift on every clock edge.
set_case_analysis 1 [get_ports scan_en]
# BIST mode stays off while the chains shift.
set_case_analysis 0 [get_ports mbist_en]

source constraints/ports.tcl
