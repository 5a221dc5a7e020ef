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
set_io_pin_constraint -pin_names [ports ring_* scan_* test_mode *rst_n rclk tclk] -region bottom:*
