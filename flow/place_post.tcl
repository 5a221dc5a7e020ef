# After global placement: clock controllers to their registers, scan buffers back to repair

source [file join [file dirname [info script]] scan_trace.tcl]

# Each OCC moves to the centre of the registers of its clock, so that the
# branch gates and muxes sit where the tree starts. The eclk one lands in the
# east band with its registers.
set block [ord::get_db_block]
foreach {clock occ} {lclk u_occ_l eclk u_occ_e} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [domain $inst] ne $clock} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match "$occ.*" [$inst getName]]} continue
    $inst setLocation $x $y
    incr moved
  }
  puts [format "%s: %d cells to (%.1f, %.1f) um" $occ $moved [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Scan buffers that global placement had to keep
foreach inst [$block getInsts] {
  if {[regexp {^(scan_en_leaf_|scan_en_trunk_|scan_out_driver_|scan_out_buffer_|scan_out_enable)} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
