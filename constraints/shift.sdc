# Goral-SRA scan shift mode

source constraints/clocks.sdc
source constraints/test_clock.sdc
source constraints/ports.sdc

# test_mode high: clock muxes select tclk, resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en high: every chain shifts on tclk, the OCCs hold lclk and eclk off the core
set_case_analysis 1 [get_ports scan_en]

source constraints/derate.sdc

source /opt/signoff/sdc.tcl
source constraints/test_ports.sdc

# Functional ports during shift
# Every port register sits on tclk while the chains shift. The tester holds the
# inputs and ignores the outputs, and they get the scan ports' budget.
set held_inputs [concat $west_inputs $east_inputs $ring_inputs]
set ignored_outputs [concat $west_outputs $east_outputs $ring_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $held_inputs
set_load 10 $ignored_outputs
set_input_delay {*}$tester -max 2000 $held_inputs
set_input_delay {*}$tester -min 0 $held_inputs
set_output_delay {*}$tester -max 2000 $ignored_outputs
set_output_delay {*}$tester -min 0 $ignored_outputs

source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/test_crossings.sdc
