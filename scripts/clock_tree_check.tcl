# Insertion delay, skew and register count of each functional clock tree, at the slow corner
# Run it from the project root, because the constraints source their neighbours by relative path.

set failures 0
proc figure {name value limit ok} {
  puts [format "FIGURE %s %s" $name $value]
  puts [format "%s %s %s (limit %s)" [expr {$ok ? "PASS" : "FAIL"}] $name $value $limit]
  if {!$ok} { incr ::failures }
}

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
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    if {[string first / $name] < 0} {
      # An input port drives the net: the timer gives no net for the port's own
      # pin, so the database is asked for its loads
      set port [[ord::get_db_block] findBTerm $name]
      if {$port eq "NULL"} { error "unknown driver $name in the annotation report" }
      foreach term [[$port getNet] getITerms] {
        if {[$term isInputSignal]} {
          lappend found $name
          break
        }
      }
      continue
    }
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
  # Libraries and layout
  foreach lib [need CLOCK_LIBS] { read_liberty [need_file $lib] }
  set database [need_file [need CLOCK_DB]]
  if {[file extension $database] eq ".odb"} {
    read_db $database
  } else {
    foreach lef [need CLOCK_LEFS] { read_lef [need_file $lef] }
    read_def $database
  }
  if {[llength [get_cells *]] == 0} { error "$database holds no instances" }

  # Constraints with the built tree
  read_sdc [need_file [need CLOCK_SDC]]
  set_propagated_clock [all_clocks]
  set_timing_derate -late [need CLOCK_LATE_DERATE] -cell_delay
  set_timing_derate -late [need CLOCK_LATE_DERATE] -net_delay

  # OpenSTA passes no edge through a clock gate whose enable is held at 1 (the always-on
  # branch gates in func), which would leave their registers without an arrival. The enable
  # is set to don't-care there, so the gate times as the cell it is.
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      set_logic_dc $enable
      puts "clock gate enable held at 1: [get_full_name $enable]"
    }
  }

  # Parasitics: extracted where a SPEF is given, else estimated from placement. The estimate
  # takes the clock wires at the resistance of CLOCK_WIRE_LAYER, as the flow does.
  if {[info exists ::env(CLOCK_SPEF)] && [string trim $::env(CLOCK_SPEF)] ne ""} {
    read_spef [need_file [string trim $::env(CLOCK_SPEF)]]
    set missing [unannotated_loaded_drivers]
    if {[llength $missing] > 0} {
      error "[llength $missing] loaded nets have no parasitics in the SPEF, [lindex $missing 0] first"
    }
    puts "parasitics: [string trim $::env(CLOCK_SPEF)]"
  } else {
    source [need_file [need FLOW_HOME]/platforms/asap7/setRC.tcl]
    if {[info exists ::env(CLOCK_WIRE_LAYER)] && [string trim $::env(CLOCK_WIRE_LAYER)] ne ""} {
      set_wire_rc -clock -layer [string trim $::env(CLOCK_WIRE_LAYER)]
    }
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
  }

  set insertion_limit [need CLOCK_INSERTION_LIMIT_PS]
  set skew_limit [need CLOCK_SKEW_LIMIT_PS]
  set fanout_limit [need CLOCK_LEAF_FANOUT_LIMIT]

  set macros_clocked 0
  foreach name [need CLOCKS] {
    set clock [get_clocks -quiet $name]
    if {[llength $clock] != 1} { error "the constraints define no clock $name" }

    # Rising-edge sinks of the clock, SRAM clock pins included, since the read paths launch
    # from them. The design has no falling-edge register, so one found here stops the check.
    set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
    if {[llength $falling] > 0} {
      error "[llength $falling] registers take the falling edge of $name, [get_full_name [lindex $falling 0]] first"
    }
    set arrivals {}
    set names {}
    set leaf_nets {}
    set macro_arrivals {}
    set macro_names {}
    set occ_registers 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
          error "[get_full_name $pin] has no arrival of $name"
        }
        lappend macro_arrivals [expr {[sta::time_ui_sta $arrival] * 1e12}]
        lappend macro_names [get_full_name $pin]
        incr macros_clocked
        continue
      }
      # The OCC's own pulse registers sit ahead of its gates on the raw clock and drive only
      # the gate enables, which the timer checks as clock gating. They are counted apart.
      if {[string match "u_occ_*" [get_full_name $pin]]} {
        incr occ_registers
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        error "[get_full_name $pin] has no arrival of $name"
      }
      lappend arrivals [expr {[sta::time_ui_sta $arrival] * 1e12}]
      lappend names [get_full_name $pin]
      dict incr leaf_nets [get_full_name [get_nets -of_objects $pin]]
    }
    set registers [llength $arrivals]
    if {$registers == 0} { error "no register is clocked by $name" }
    puts "FIGURE ${name}_registers $registers"
    # A leaf net that drives more registers than a tree builder's cluster means that no tree was built.
    set widest [tcl::mathfunc::max {*}[dict values $leaf_nets]]
    puts "$name: $registers registers on [dict size $leaf_nets] leaf nets, at most $widest on one, [llength $macro_arrivals] macro clock pins, $occ_registers OCC registers apart"
    if {$widest > $fanout_limit} {
      error "a clock net of $name drives $widest registers, more than $fanout_limit: no clock tree was built"
    }

    # Skew is the spread of the late arrivals, so that the derate does not count twice. The
    # registers alone are reported too, and the limits hold over every sink.
    set order [lsort -real -indices $arrivals]
    set earliest [lindex $arrivals [lindex $order 0]]
    set latest [lindex $arrivals [lindex $order end]]
    puts [format "%s registers: earliest %.1f ps at %s, latest %.1f ps at %s" $name \
      $earliest [lindex $names [lindex $order 0]] $latest [lindex $names [lindex $order end]]]
    puts [format "FIGURE %s_register_insertion_ps %.1f" $name $latest]
    puts [format "FIGURE %s_register_skew_ps %.1f" $name [expr {$latest - $earliest}]]
    if {[llength $macro_arrivals] > 0} {
      set macro_order [lsort -real -indices $macro_arrivals]
      set macro_first [lindex $macro_arrivals [lindex $macro_order 0]]
      set macro_last [lindex $macro_arrivals [lindex $macro_order end]]
      puts [format "%s macros: earliest %.1f ps at %s, latest %.1f ps at %s" $name \
        $macro_first [lindex $macro_names [lindex $macro_order 0]] \
        $macro_last [lindex $macro_names [lindex $macro_order end]]]
      set earliest [expr {min($earliest, $macro_first)}]
      set latest [expr {max($latest, $macro_last)}]
    }
    figure ${name}_insertion_ps [format %.1f $latest] $insertion_limit [expr {$latest <= $insertion_limit}]
    figure ${name}_skew_ps [format %.1f [expr {$latest - $earliest}]] $skew_limit \
      [expr {$latest - $earliest <= $skew_limit}]
  }

  # Every SRAM must be a sink of one of the checked clocks
  set macros_placed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros_placed }
  }
  if {$macros_clocked != $macros_placed} {
    error "$macros_clocked macro clock pins are reached by [need CLOCKS], of $macros_placed macros"
  }
} message]} {
  puts "FAIL clock-check could not run: $message"
  exit 1
}

if {$failures > 0} {
  puts "clock-check: FAIL ($failures over the limit)"
  exit 1
}
puts "clock-check: PASS"
exit 0
