# Scan ports on tclk, in shift (ps, fF)

# The tester drives and strobes the scan ports at 100 MHz. A fifth of the tclk
# period each way covers its skew and the board, and leaves 6 ns for the chain ends.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
set_load 10 $scan_outputs

set tester [at_mean_arrival tclk]
set_input_delay {*}$tester -max 2000 $scan_inputs
set_input_delay {*}$tester -min 0 $scan_inputs
set_output_delay {*}$tester -max 2000 $scan_outputs
set_output_delay {*}$tester -min 0 $scan_outputs
