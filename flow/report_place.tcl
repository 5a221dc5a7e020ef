# Setup at placement by clock and by unit, slow corner, with the derates

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PROJECT)/constraints/derate.sdc
estimate_parasitics -placement

set summary [open $::env(FLOW_TIMING) w]

proc unit {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[^./]+)} $name -> unit]} { return $unit }
  return top
}

foreach clock {lclk eclk rclk} {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst [get_property [lindex [find_timing_paths -path_group $clock -path_delay max] 0] slack]
  set total 0.0
  array unset by_unit
  foreach path $paths {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    set key "[unit [get_property $path startpoint]] -> [unit [get_property $path endpoint]]"
    if {![info exists by_unit($key)]} { set by_unit($key) [list 0 0.0] }
    lassign $by_unit($key) count least
    set by_unit($key) [list [incr count] [expr {min($least, $slack)}]]
  }
  puts $summary [format "setup %s wns %.1f ps tns %.1f ps failing %d" $clock $worst $total [llength $paths]]
  foreach key [lsort [array names by_unit]] {
    lassign $by_unit($key) count least
    puts $summary [format "  %-40s %6d endpoints, worst %.1f ps" $key $count $least]
  }
}
puts $summary [format "hold worst %.1f ps (ideal clocks)" [worst_slack -min]]
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_design_area

# Threshold mix of the standard cells
set mix {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr mix $vt }
}
puts $summary [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells [dict get $mix R] [dict get $mix L] [dict get $mix SL] \
  [expr {100.0 * [dict get $mix SL] / $cells}]]
close $summary
