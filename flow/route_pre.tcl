# Before global routing: derates and layers

source $::env(PROJECT)/constraints/derate.sdc

# Clock nets that reach no register run on M5 to M7, where the estimate put
# them. These are the trunks from the pins through the OCCs and the upper
# levels of the trees, which are long and shared by every register below.
set_routing_layers -signal M2-M7 -clock M5-M7

# The edges that global routing still counted as full lay along the SRAM pin
# edges and had free tracks, and detailed routing closed there with no
# violation. A smaller reserve lets global routing see those tracks.
set_global_routing_layer_adjustment M2-M7 0.15

# Hold at global routing: repair only the ends that fail. The repair after the
# tree left every end 15 ps (cts_post.tcl), and with a margin of zero or more
# the repair here also pads ends that meet hold narrowly: at 10 ps it added
# 1,015 buffers for 39 ends, with the worst end above the margin after 224.
set ::env(HOLD_SLACK_MARGIN) -0.5
