# Crossings between lclk, eclk and rclk (ps)

# The three clocks are asynchronous. Every crossing passes a synchronizer, a Gray
# pointer or a handshake that holds its data. Each direction is bounded to one lclk
# period, the shortest, which keeps the skew between the bits of a pointer below one
# cycle of its reader, and has no hold check.

# lclk to eclk: dn_cdc words and pointer, grant handshake
set_max_delay 941 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks eclk]
# lclk to eclk: no hold check across the crossing
set_false_path -hold -from [get_clocks lclk] -to [get_clocks eclk]

# eclk to lclk: up_cdc words and pointer, dn_cdc read pointer
set_max_delay 941 -ignore_clock_latency -from [get_clocks eclk] -to [get_clocks lclk]
# eclk to lclk: no hold check across the crossing
set_false_path -hold -from [get_clocks eclk] -to [get_clocks lclk]

# lclk to rclk: ring responses and events
set_max_delay 941 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks rclk]
# lclk to rclk: no hold check across the crossing
set_false_path -hold -from [get_clocks lclk] -to [get_clocks rclk]

# rclk to lclk: ring requests and register writes
set_max_delay 941 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks lclk]
# rclk to lclk: no hold check across the crossing
set_false_path -hold -from [get_clocks rclk] -to [get_clocks lclk]

# eclk to rclk: ring responses
set_max_delay 941 -ignore_clock_latency -from [get_clocks eclk] -to [get_clocks rclk]
# eclk to rclk: no hold check across the crossing
set_false_path -hold -from [get_clocks eclk] -to [get_clocks rclk]

# rclk to eclk: ring requests and register writes
set_max_delay 941 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks eclk]
# rclk to eclk: no hold check across the crossing
set_false_path -hold -from [get_clocks rclk] -to [get_clocks eclk]
