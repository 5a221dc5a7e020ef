# Crossings between tclk and the at-speed clocks, shift and capture only (ps)

# tclk is asynchronous to lclk and eclk. It reaches them through the OCC control
# register, the scan_en synchronizers and, in capture, the rclk domain's registers.

# tclk to lclk: OCC control, scan_en synchronizer, ring requests in capture
set_max_delay 941 -ignore_clock_latency -from [get_clocks tclk] -to [get_clocks lclk]
# tclk to lclk: no hold check across the crossing
set_false_path -hold -from [get_clocks tclk] -to [get_clocks lclk]

# lclk to tclk: ring responses in capture
set_max_delay 941 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks tclk]
# lclk to tclk: no hold check across the crossing
set_false_path -hold -from [get_clocks lclk] -to [get_clocks tclk]

# tclk to eclk: OCC control, scan_en synchronizer, ring requests in capture
set_max_delay 941 -ignore_clock_latency -from [get_clocks tclk] -to [get_clocks eclk]
# tclk to eclk: no hold check across the crossing
set_false_path -hold -from [get_clocks tclk] -to [get_clocks eclk]

# eclk to tclk: ring responses in capture
set_max_delay 941 -ignore_clock_latency -from [get_clocks eclk] -to [get_clocks tclk]
# eclk to tclk: no hold check across the crossing
set_false_path -hold -from [get_clocks eclk] -to [get_clocks tclk]
