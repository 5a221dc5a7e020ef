# Power groups of the layout under one activity file, for the idle power check

proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "$name is not set" }
  string trim $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} { error "cannot read $path" }
  return $path
}

# Drivers that the SPEF leaves out although they have loads
proc unannotated_loaded_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq "" || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend found $name
    }
  }
  return $found
}

if {[catch {
  package require json

  # Libraries and layout
  foreach lib [need POWER_LIBS] { read_liberty [need_file $lib] }
  set database [need_file [need POWER_DB]]
  if {[file extension $database] eq ".odb"} {
    read_db $database
  } else {
    foreach lef [need POWER_LEFS] { read_lef [need_file $lef] }
    read_def $database
  }

  # Constraints and parasitics
  read_sdc [need_file [need POWER_SDC]]
  set_propagated_clock [all_clocks]
  if {[info exists ::env(POWER_SPEF)] && [string trim $::env(POWER_SPEF)] ne ""} {
    read_spef [need_file [string trim $::env(POWER_SPEF)]]
    set missing [unannotated_loaded_drivers]
    if {[llength $missing] > 0} {
      error "[llength $missing] loaded nets have no parasitics in the SPEF, [lindex $missing 0] first"
    }
    puts "parasitics: [string trim $::env(POWER_SPEF)]"
  } else {
    source [need_file [need FLOW_HOME]/platforms/asap7/setRC.tcl]
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
  }

  # Activity
  read_saif -scope [need POWER_SCOPE] [need_file [need POWER_SAIF]]
  with_output_to_variable annotation { report_activity_annotation }
  puts $annotation
  set counts {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*([a-z_]+)\s+(\d+)\s*$} $line -> origin count]} { dict set counts $origin $count }
  }
  if {![dict exists $counts unannotated]} { error "no unannotated count in the activity annotation report" }
  set annotated [expr {[dict exists $counts saif] ? [dict get $counts saif] : 0}]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts "activity: $annotated of $total pins annotated"

  # Power groups in watts
  with_output_to_variable report { report_power -format json -digits 6 }
  set groups [json::json2dict $report]
  foreach group {Total Macro Pad Clock} {
    if {![dict exists $groups $group total]} { error "no $group group in the power report" }
    puts [format "power: %s %.6e" $group [dict get $groups $group total]]
  }
} message]} {
  puts "ERROR $message"
  exit 1
}
exit 0
