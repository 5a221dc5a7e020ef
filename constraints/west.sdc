# West edge, controller transaction layer, on lclk (ps, fF)

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $west_inputs
set_load 5 $west_outputs

set controller [at_mean_arrival lclk]
set_input_delay {*}$controller -max 380 $west_inputs
set_input_delay {*}$controller -min 0 $west_inputs
set_output_delay {*}$controller -max 380 $west_outputs
set_output_delay {*}$controller -min 0 $west_outputs
