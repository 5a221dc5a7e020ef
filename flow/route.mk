# Goral-SRA layout settings from the clock tree to the GDS

# Clock tree
# The tree is built in SLVT buffers to keep the insertion delay under its
# cap. Skew is bounded, or the builder spends it on timing. The slew aim keeps
# the register clock pins under 60 ps at the typical corner.
export CTS_ARGS = -max_skew 50 -max_slew 70 -apply_ndr half \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
export PRE_CTS_TCL = $(PROJECT)/flow/cts_pre.tcl

# Repair behind the tree, in the terms of every mode
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/cts_post.tcl
export FLOW_SDC = $(PROJECT)/constraints/flow.sdc
export HOLD_SLACK_MARGIN = 10
# The estimate after the tree reads about 30 ps worse than sign-off, and the
# hold cells take some of the slack back, so setup repair aims 50 ps high.
export SETUP_SLACK_MARGIN = 50
# Repair keeps the logic as synthesized, as at placement
export SKIP_PIN_SWAP = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/route_pre.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/final_pre.tcl

# Hold cells after detailed routing (route_post.tcl). The margin is that of
# the repair after the tree, and the fast corner's extraction reads within
# 1.5 ps of sign-off on the ends under it.
export POST_DETAIL_ROUTE_TCL = $(PROJECT)/flow/route_post.tcl
export ROUTE_HOLD_MARGIN = 15
export ROUTE_HOLD_CELL = HB1xp67_ASAP7_75t_R
export ROUTE_HOLD_SETUP_KEEP = 60
