# South edge, register ring, on rclk (ps, fF)

# ring_node_id is a strap that only changes while rrst_n is asserted. It gets the
# ring's own budget on rclk rather than an exception, which keeps its compare timed.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_inputs
set_load 10 $ring_outputs

set ring [at_mean_arrival rclk]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
