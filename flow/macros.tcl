# Macro placement in three bands, pins toward the logic that uses them

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc find_macro {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\\.)${prefix}\\." [$inst getName]]} {
      return $inst
    }
  }
  error "no macro instance under $prefix"
}

proc put_macro {prefix x y orient} {
  set block [ord::get_db_block]
  set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [ord::dbu_to_microns [$site getWidth]]
  set row_height [ord::dbu_to_microns [$site getHeight]]
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
  set inst [find_macro $prefix]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# fakeram pins sit on the west edge in R0 and on the east edge in MY
set ram [[find_macro u_ds0] getMaster]
set ram_width [ord::dbu_to_microns [$ram getWidth]]
set ram_height [ord::dbu_to_microns [$ram getHeight]]
set west_band 18.0
set channel 18.0

# South band: the data store as two facing pairs, each around a channel for
# its slot registers and read muxes, with the pairs back to back
set x [expr {$core_left + $west_band}]
put_macro u_ds0 $x $core_bottom MY
set x [expr {$x + $ram_width + $channel}]
put_macro u_ds1 $x $core_bottom R0
# The supply pins of u_ds1 reach its east edge on M4, so the back of u_ds2
# keeps 0.2 um from it. Abutted on the site grid, the two stood 20 nm apart,
# under the M4 spacing.
set x [expr {$x + $ram_width + 0.2}]
put_macro u_ds2 $x $core_bottom MY
set x [expr {$x + $ram_width + $channel}]
put_macro u_ds3 $x $core_bottom R0

# North band: transmit buffer pair next to the TX pins, then the forward header store
set north [expr {$core_top - $ram_height}]
set x [expr {$core_left + $west_band}]
put_macro u_cb0 $x $north MY
set x [expr {$x + $ram_width + $channel}]
put_macro u_cb1 $x $north R0
set x [expr {$x + $ram_width + $channel}]
put_macro u_fhs $x $north R0

# Middle band: non-posted header store, pins west toward the tracker, with
# the east band left for the eclk logic
set nph [find_macro u_nph]
set nph_width [ord::dbu_to_microns [[$nph getMaster] getWidth]]
set nph_height [ord::dbu_to_microns [[$nph getMaster] getHeight]]
set east_band 30.0
set x [expr {$core_right - $east_band - $nph_width}]
set y [expr {($core_bottom + $ram_height + $north - $nph_height) / 2}]
put_macro u_nph $x $y R0
