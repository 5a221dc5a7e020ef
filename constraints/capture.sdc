# Goral-SRA at-speed capture mode

source constraints/clocks.sdc
source constraints/test_clock.sdc
source constraints/ports.sdc

# test_mode high: the rclk domain runs on tclk, resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en low: each OCC passes its programmed pulses on its functional clock,
# and the scan outputs are held low
set_case_analysis 0 [get_ports scan_en]
# The tester holds the scan inputs still while the pulses run
set_case_analysis 0 $scan_inputs

source constraints/derate.sdc

source /opt/signoff/sdc.tcl
source constraints/west.sdc
source constraints/east.sdc

# Ring ports during capture
# The rclk registers sit on tclk, which the tester holds still during the pulses.
set tester [at_mean_arrival tclk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_inputs
set_load 10 $ring_outputs
set_input_delay {*}$tester -max 2000 $ring_inputs
set_input_delay {*}$tester -min 0 $ring_inputs
set_output_delay {*}$tester -max 2000 $ring_outputs
set_output_delay {*}$tester -min 0 $ring_outputs

source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/test_crossings.sdc
