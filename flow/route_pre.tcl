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
