# Share of standard-cell instances that are SLVT cells

proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "$name is not set" }
  string trim $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} { error "cannot read $path" }
  return $path
}

if {[catch {
  set database [need_file [need SLVT_DB]]
  if {[file extension $database] eq ".odb"} {
    read_db $database
  } else {
    foreach lef [need SLVT_LEFS] { read_lef [need_file $lef] }
    read_def $database
  }
  set limit [need SLVT_LIMIT_PCT]

  # Instances by kind and Vt. Taps, fill and decap count on neither side: they carry no logic,
  # so their Vt is no choice of the design, and their number follows the free area.
  set count [dict create R 0 L 0 SL 0 macro 0 physical 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr count macro
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      dict incr count physical
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr count $vt
    } else {
      error "[$inst getName] is a [$master getName], which is neither a macro nor an ASAP7 cell of a known Vt"
    }
  }
  set cells [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
  if {$cells == 0} { error "$database holds no standard-cell instances" }
} message]} {
  puts "FAIL slvt-check could not run: $message"
  exit 1
}

puts [format "slvt-check: %d RVT, %d LVT and %d SLVT instances; %d taps, fill and decap and %d macros not counted" \
  [dict get $count R] [dict get $count L] [dict get $count SL] [dict get $count physical] [dict get $count macro]]
puts "FIGURE standard_cell_instances $cells"
puts "FIGURE slvt_instances [dict get $count SL]"
set share [expr {100.0 * [dict get $count SL] / $cells}]
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share > $limit} {
  puts [format "FAIL slvt_share_pct %.2f (limit %s)" $share $limit]
  puts "slvt-check: FAIL"
  exit 1
}
puts [format "PASS slvt_share_pct %.2f (limit %s)" $share $limit]
puts "slvt-check: PASS"
exit 0
