# Rows around the macros, tap and end cells

# Rows stop 1.08 um short of every macro, just beyond the 1 um around it in
# which the grid cuts the rails, so that no cell stands off the rails.
set tap ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_WELLTAP" && [string match *_R [$master getName]]} {
      set tap [$master getName]
    }
  }
}

# Taps every 25 um keep each cell within the kit's 30 um of one along both wells
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x 1.08 -halo_width_y 1.08
