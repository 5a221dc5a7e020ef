# East edge, emulator transactor link, on eclk (ps, fF)

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $east_inputs
set_load 10 $east_outputs

set transactor [at_mean_arrival eclk]
set_input_delay {*}$transactor -max 625 $east_inputs
set_input_delay {*}$transactor -min 0 $east_inputs
set_output_delay {*}$transactor -max 625 $east_outputs
set_output_delay {*}$transactor -min 0 $east_outputs
