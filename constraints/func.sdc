# Goral-SRA functional mode

source constraints/clocks.sdc
source constraints/ports.sdc

# test_mode low: clock muxes and reset bypasses take the functional path
set_case_analysis 0 [get_ports test_mode]
# scan_en low: scan flops load D, the OCCs pass their functional gates and the
# scan outputs are held low
set_case_analysis 0 [get_ports scan_en]
# tclk is held low outside test, which stops the OCC control registers
set_case_analysis 0 [get_ports tclk]
# The scan inputs are tied low outside test
set_case_analysis 0 $scan_inputs

source constraints/derate.sdc

source /opt/signoff/sdc.tcl
source constraints/west.sdc
source constraints/east.sdc
source constraints/ring.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
