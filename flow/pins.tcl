# Pin regions: controller on the west edge, transactor on the east, ring and test on the south

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} { error "no port matches $args" }
  return $names
}

proc span {edge from to} {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
  format "%s:%.2f-%.2f" $edge [expr {$from * $height}] [expr {$to * $height}]
}

# West: RX on the lower half, TX on the upper half, credits between, lclk at mid-height
set_io_pin_constraint -pin_names [ports rx_*] -region [span left 0.0 0.47]
set_io_pin_constraint -pin_names [ports fc_*] -region [span left 0.47 0.495]
set_io_pin_constraint -pin_names [ports lclk] -region [span left 0.497 0.503]
set_io_pin_constraint -pin_names [ports tx_*] -region [span left 0.505 1.0]

# East: downstream low, upstream high, eclk between
set_io_pin_constraint -pin_names [ports emu_dn_*] -region [span right 0.0 0.49]
set_io_pin_constraint -pin_names [ports eclk] -region [span right 0.497 0.503]
set_io_pin_constraint -pin_names [ports emu_up_*] -region [span right 0.51 1.0]

# South: ring, scan and test control, resets, rclk and tclk
# The data store covers most of the edge and blocks M1 to M4 above it. Pins
# under it crowded the strip below the macros in global routing, so they
# stand in the spans that it leaves free: the ring west of u_ds0, and the
# scan chains, which are numbered from west to east, in the two channels and
# east of u_ds3.
set block [ord::get_db_block]
set store {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {\.u_ds[0-3]\.} [$inst getName]]} {
    lappend store [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]]
  }
}
set spans {}
set from [ord::dbu_to_microns [[$block getDieArea] xMin]]
foreach macro [lsort -real -index 0 $store] {
  lassign $macro left right
  if {$left - $from > 5.0} { lappend spans [format "bottom:%.2f-%.2f" [expr {$from + 1.0}] [expr {$left - 1.0}]] }
  set from $right
}
lappend spans [format "bottom:%.2f-%.2f" [expr {$from + 1.0}] [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] - 1.0}]]
if {[llength $spans] != 4} { error "expected four free spans on the south edge, found: $spans" }
lassign $spans west channel_a channel_b east

proc chains {first last} {
  set names {}
  for {set k $first} {$k <= $last} {incr k} { lappend names "scan_in\[$k\]" "scan_out\[$k\]" }
  return $names
}

set_io_pin_constraint -pin_names [ports ring_* rclk rrst_n] -region $west
set_io_pin_constraint -pin_names [chains 0 10] -region $channel_a
set_io_pin_constraint -pin_names [chains 11 21] -region $channel_b
set_io_pin_constraint -pin_names [concat [chains 22 32] [ports scan_en test_mode tclk lrst_n erst_n]] -region $east
