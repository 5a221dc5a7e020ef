# After the clock tree: SRAM clock pins, constraints with the built tree, repair

# SRAM clock pins
# Each SRAM gets a buffer of its own beside the leaf buffer of its nearest
# register, on the same parent net. Its clock pin loads 25 fF, as much as 40
# register pins, which would slow a shared leaf by some 50 ps.
set block [ord::get_db_block]
set index 0
foreach {macro register} $::sram_clock_leaves {
  set leaf_buffer [[[[$block findInst $register] findITerm CLK] getNet] getFirstOutput]
  set parent [[[$leaf_buffer getInst] findITerm A] getNet]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] "sram_clock_buffer_$index"]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  set clock_pin [[$block findInst $macro] findITerm clk]
  $clock_pin connect $net
  lassign [$clock_pin getAvgXY] ok x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "$macro clock pin on its own buffer from [$parent getName]"
  incr index
}

# The port budgets count from the mean arrival at the registers, which the
# constraints read from the built tree. The flow's written constraints drop the
# derates, and the flow constraints bring them back.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source $::env(PROJECT)/flow/scan_order.tcl
estimate_parasitics -placement

# Repair takes out buffers on nets with slack to spare, which scan_en has in
# the flow's constraints, so its tree is held from here on. Without that, half
# of its leaves were removed and the rest drove up to 48 registers each.
foreach inst [$block getInsts] {
  if {[regexp {^scan_en_(leaf|trunk)_} [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Hold repair may use the kit's hold delay cells, which the platform keeps out
# with every *xp* cell. At FF one of them delays 13 to 38 ps in the area of a
# BUFx2 to BUFx4, which delay 14 to 22 ps, so an end that needs 20 to 40 ps
# takes one cell instead of a chain. The margin is wider here than the flow's
# HOLD_SLACK_MARGIN, which the earlier steps read, to cover the wire estimate's
# error as well as the margin kept at sign-off: the repair at global routing
# mends only the ends that fail (route_pre.tcl).
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
set ::env(HOLD_SLACK_MARGIN) 15
repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_clock_skew -clock {lclk eclk}
report_clock_min_period
report_worst_slack -max
report_worst_slack -min
