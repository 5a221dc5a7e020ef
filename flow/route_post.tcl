# After detailed routing: hold cells on the extracted block

source $::env(PROJECT)/constraints/derate.sdc

# The kit's LEF gives the cuts no resistance, so they take the platform's RC
# settings, which are in kilohms.
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $settings
if {$cuts == 0} { error "$::env(PLATFORM_DIR)/setRC.tcl sets no cut resistance" }
define_process_corner -ext_model_index 0 X

proc route_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_hold.spef
  read_spef $::env(RESULTS_DIR)/5_2_route_hold.spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Ends under the margin at the fast corner, each with its worst hold slack
proc route_hold_ends {} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $::env(ROUTE_HOLD_MARGIN) \
                  -group_path_count 10000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if {![dict exists $ends $name]} { dict set ends $name [get_property $path slack] }
  }
  return $ends
}

# Each end under the margin gets one hold cell in front of its pin, placed at
# the pin and then legalized. The resizer's hold repair padded ports and nets
# far from these ends instead: 2,124 cells for 90 ends after run 014's route.
# An end whose setup slack at the slow corner is under ROUTE_HOLD_SETUP_KEEP
# is left as it is.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(ROUTE_HOLD_CELL)]
if {$master == "NULL"} { error "no cell $::env(ROUTE_HOLD_CELL)" }
set added 0
route_extract
for {set pass 1} {$pass <= 2} {incr pass} {
  set ends [route_hold_ends]
  puts "hold pass $pass: [dict size $ends] ends under $::env(ROUTE_HOLD_MARGIN) ps at the fast corner"
  if {[dict size $ends] == 0} { break }

  foreach name [dict keys $ends] {
    set pin [get_pins $name]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
    if {$setup < $::env(ROUTE_HOLD_SETUP_KEEP)} {
      puts [format "  %-60s hold %5.1f  setup %6.1f  left" $name [dict get $ends $name] $setup]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set cell [odb::dbInst_create $block $master "hold_route_$added"]
    set wire [odb::dbNet_create $block "hold_route_net_$added"]
    $iterm disconnect
    $iterm connect $wire
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $wire
    set box [$iterm getBBox]
    $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $cell setPlacementStatus PLACED
    puts [format "  %-60s hold %5.1f  setup %6.1f  hold_route_%d" $name [dict get $ends $name] $setup $added]
    incr added
  }

  detailed_placement
  check_placement
  global_route -start_incremental
  global_route -end_incremental
  detailed_route {*}$::all_args
  route_extract
}
puts "hold cells after routing: $added"
