# Resets (ps)

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {lrst_n erst_n rrst_n}]

# The reset ports are asynchronous to every clock. Each domain samples its port
# with the two plain flops of its synchronizer, so the ports are bounded to one
# lclk period instead of timed to a clock.
set_max_delay 941 -ignore_clock_latency -from [get_ports {lrst_n erst_n rrst_n}]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports {lrst_n erst_n rrst_n}]
