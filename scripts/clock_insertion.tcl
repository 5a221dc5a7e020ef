# Clock insertion delay from each clock pin, at one corner and in one mode
# Run it from the project root, because the constraints source their neighbours by relative path.

proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "$name is not set" }
  string trim $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} { error "cannot read $path" }
  return $path
}

# Picoseconds from a time in the session's unit
proc ps {time} {
  expr {[sta::time_ui_sta $time] * 1e12}
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "%d %.1f %.1f %.1f" [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]
}

if {[catch {
  set corner [need INSERTION_CORNER]
  set mode [need INSERTION_MODE]

  # Libraries and layout
  foreach lib [need INSERTION_LIBS] { read_liberty [need_file $lib] }
  foreach lef [need INSERTION_LEFS] { read_lef [need_file $lef] }
  read_def [need_file [need INSERTION_DEF]]
  if {[llength [get_cells *]] == 0} { error "the layout holds no instances" }

  # Parasitics before the constraints, so that the port loads and the budgets see them
  set spef [need_file [need INSERTION_SPEF]]
  read_spef $spef
  # Drivers without parasitics count only where their net has loads, since the SPEF leaves
  # out the unused SRAM outputs and rx_tkeep. A driver is an instance pin or an input port.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "no annotation report for $spef"
  }
  if {$partial > 0} { error "$partial nets are only partly annotated in $spef" }
  set missing 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    if {[string first / $name] < 0} {
      # The timer gives no net for a port's own pin, so the database is asked
      set port [[ord::get_db_block] findBTerm $name]
      if {$port eq "NULL"} { error "unknown driver $name in the annotation report" }
      set loads 0
      foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
    if {$loads > 0} {
      incr missing
      puts "not annotated: $name"
    }
  }
  if {$missing > 0} { error "$missing loaded nets have no parasitics in $spef" }
  puts "parasitics: $spef"

  # Constraints with the built tree
  set ::clock_tree_built 1
  read_sdc [need_file [need INSERTION_SDC]]
  set_propagated_clock [all_clocks]

  # OpenSTA passes no edge through a clock gate whose enable or test enable is held at 1
  # (the always-on branch gates in func, every gate on scan_en in shift). Such a pin is set
  # to don't-care, so the gate times as a cell.
  set held {}
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
    foreach pin_name {ENA SE} {
      set enable [get_pins -of_objects $gate -filter "lib_pin_name == $pin_name"]
      if {[sta::pin_sim_logic_value $enable] eq "1"} { lappend held $enable }
    }
  }
  # One call for all of them, since a call for each pin ran past the time-out in shift
  if {[llength $held] > 0} { set_logic_dc $held }
  puts "clock gate enables held at 1: [llength $held]"

  # Each sink's arrival is taken midway between its early and late arrival, as the port
  # budgets take it, so the OCV derates cancel. The late arrival is kept apart.
  foreach name [need INSERTION_CLOCKS] {
    set clock [get_clocks -quiet $name]
    if {[llength $clock] != 1} { error "the constraints define no clock $name" }
    set port [sta::get_port_pin [get_ports $name]]
    puts [format "%s: port arrival %.1f ps" $name [ps [get_property $port arrival_max_rise]]]

    set registers {}
    set macros {}
    set latest [dict create registers 0.0 macros 0.0]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || abs($late) > 1e9 || abs($early) > 1e9} {
        error "[get_full_name $pin] has no arrival of $name"
      }
      set clocks [lmap other [get_property $pin clocks] { get_name $other }]
      if {$clocks ne [list $name]} { error "[get_full_name $pin] is reached by $clocks" }
      set arrival [expr {([ps $early] + [ps $late]) / 2}]
      set kind [expr {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] ? "macros" : "registers"}]
      lappend $kind $arrival
      dict set latest $kind [expr {max([dict get $latest $kind], [ps $late])}]
    }
    if {[llength $registers] == 0} { error "no register is clocked by $name" }

    foreach kind {registers macros} {
      if {[llength [set $kind]] == 0} continue
      puts "insertion $name $mode $corner $kind [summary [set $kind]] [format %.1f [dict get $latest $kind]]"
    }
  }
} message]} {
  puts "clock-insertion: FAIL ($message)"
  exit 1
}
puts "clock-insertion: PASS"
exit 0
