# Functional clocks (ps)

create_clock -name lclk -period 941 [get_ports lclk]
set_clock_uncertainty -setup 28 [get_clocks lclk]
set_clock_uncertainty -hold 8 [get_clocks lclk]

create_clock -name eclk -period 1250 [get_ports eclk]
set_clock_uncertainty -setup 38 [get_clocks eclk]
set_clock_uncertainty -hold 8 [get_clocks eclk]

create_clock -name rclk -period 10000 [get_ports rclk]
set_clock_uncertainty -setup 300 [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks rclk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {lclk eclk rclk}]
