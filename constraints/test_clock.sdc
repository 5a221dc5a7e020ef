# Test clock, shift and capture only (ps)

create_clock -name tclk -period 10000 [get_ports tclk]
set_clock_uncertainty -setup 300 [get_clocks tclk]
set_clock_uncertainty -hold 8 [get_clocks tclk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports tclk]
