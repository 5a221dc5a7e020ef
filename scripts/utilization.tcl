# Die outline and utilization of the core

proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "$name is not set" }
  string trim $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} { error "cannot read $path" }
  return $path
}

proc um2 {box} { expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]} }

if {[catch {
  set database [need_file [need UTIL_DB]]
  if {[file extension $database] eq ".odb"} {
    read_db $database
  } else {
    foreach lef [need UTIL_LEFS] { read_lef [need_file $lef] }
    read_def $database
  }
  set block [ord::get_db_block]
  set ratio_target [need UTIL_OUTLINE_RATIO]
  set tolerance_pct [need UTIL_OUTLINE_TOLERANCE_PCT]

  # Outline
  set die [$block getDieArea]
  set core [$block getCoreArea]
  if {[um2 $die] <= 0 || [um2 $core] <= 0} { error "$database has no die or core area" }
  if {![[$block getDieAreaPolygon] isRect]} { error "the die of $database is not a rectangle" }
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]

  # Areas by kind, every instance placed. Fill and decap are not counted as used.
  set area [dict create cell 0.0 tap 0.0 macro 0.0 fill 0.0]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { error "[$inst getName] is not placed" }
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      dict set area macro [expr {[dict get $area macro] + $size}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict set area tap [expr {[dict get $area tap] + $size}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      dict set area fill [expr {[dict get $area fill] + $size}]
    } else {
      dict set area cell [expr {[dict get $area cell] + $size}]
    }
  }
  if {[dict get $area cell] == 0} { error "$database holds no placed standard cells" }
} message]} {
  puts "FAIL util-check could not run: $message"
  exit 1
}

puts [format "FIGURE die_width_um %.3f" $width]
puts [format "FIGURE die_height_um %.3f" $height]
puts [format "FIGURE die_area_um2 %.0f" [um2 $die]]
puts [format "FIGURE core_area_um2 %.0f" [um2 $core]]
puts [format "FIGURE cell_area_um2 %.0f" [dict get $area cell]]
puts [format "FIGURE tap_area_um2 %.0f" [dict get $area tap]]
puts [format "FIGURE macro_area_um2 %.0f" [dict get $area macro]]
puts [format "util-check: %.0f um2 of fill and decap not counted" [dict get $area fill]]
set used [expr {[dict get $area cell] + [dict get $area tap] + [dict get $area macro]}]
puts [format "FIGURE utilization_pct %.1f" [expr {100 * $used / [um2 $core]}]]

set ratio [expr {$height / $width}]
puts [format "FIGURE outline_ratio %.4f" $ratio]
if {abs($ratio / $ratio_target - 1) * 100 > $tolerance_pct} {
  puts [format "FAIL outline_ratio %.4f (limit %s within %s%%)" $ratio $ratio_target $tolerance_pct]
  puts "util-check: FAIL"
  exit 1
}
puts [format "PASS outline_ratio %.4f (limit %s within %s%%)" $ratio $ratio_target $tolerance_pct]
puts "util-check: PASS"
exit 0
