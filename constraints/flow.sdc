# Goral-SRA layout constraints, functional and test clocks together

source constraints/clocks.sdc
source constraints/test_clock.sdc
source constraints/ports.sdc

# test_mode and scan_en are left free, so that every register sees both its
# functional clock and tclk and the layout repairs hold in shift as well. The
# mode constraints hold them by case analysis for sign-off.

source constraints/derate.sdc

source /opt/signoff/sdc.tcl
source constraints/west.sdc
source constraints/east.sdc
source constraints/ring.sdc
source constraints/test_ports.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/test_crossings.sdc

# rclk and tclk at the ring's clock mux
# test_mode gives the rclk registers one of the two, and no other logic joins
# them. Without this group the layout would repair hold between the two clocks
# on paths that cannot exist (some 300 endpoints in the ring node).
set_clock_groups -logically_exclusive -group [get_clocks rclk] -group [get_clocks tclk]

# Scan ports against the functional clocks
# The scan inputs move and the scan outputs are read only in shift, when every
# register runs on tclk, so their paths from and to the functional clocks are
# never timed. The mode constraints tie or hold them outside shift.
set_false_path -from $scan_inputs -to [get_clocks {lclk eclk rclk}]
set_false_path -from [get_clocks {lclk eclk rclk}] -to $scan_outputs

# Functional ports against tclk
# In shift every port register runs on tclk, and the tester drives the inputs
# and strobes the outputs with the scan ports' budget. The ports get that
# budget on tclk beside their functional one, so that hold is repaired on
# tclk too. Setup on the tclk budget is met with a wide margin, and setup
# between tclk and a port's functional clock is no real path, so neither is
# timed here.
set functional_inputs [concat $west_inputs $east_inputs $ring_inputs]
set functional_outputs [concat $west_outputs $east_outputs $ring_outputs]
set_input_delay {*}$tester -max 2000 -add_delay $functional_inputs
set_input_delay {*}$tester -min 0 -add_delay $functional_inputs
set_output_delay {*}$tester -max 2000 -add_delay $functional_outputs
set_output_delay {*}$tester -min 0 -add_delay $functional_outputs
set_false_path -setup -from $functional_inputs -to [get_clocks tclk]
set_false_path -setup -from [get_clocks tclk] -through $functional_inputs
set_false_path -setup -from [get_clocks tclk] -to $functional_outputs
set_false_path -setup -through $functional_outputs -to [get_clocks tclk]
