# Setup and hold of the routed layout by path group, in one mode at one corner
# Run it from the project root, because the constraints source their neighbours by relative path.

proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "$name is not set" }
  string trim $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} { error "cannot read $path" }
  return $path
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# Worst slack, total negative slack and violating endpoints of a list of slacks, or none
proc summary {slacks} {
  if {![llength $slacks]} { return {none none none} }
  set total 0.0
  set violating 0
  foreach slack $slacks {
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr violating
    }
  }
  list [ps [tcl::mathfunc::min {*}$slacks]] [ps $total] $violating
}

# The slack at every endpoint of the named groups. The timer frees its path ends at the
# next search, so only the slacks are kept.
proc group_slacks {side groups} {
  set slacks {}
  foreach group $groups {
    if {![sta::is_path_group_name $group]} continue
    foreach end [find_timing_paths -path_delay $side -path_group [list $group] \
      -group_path_count 100000000 -endpoint_path_count 1] {
      lappend slacks [$end slack]
    }
  }
  return $slacks
}

proc worst_end {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return "" }
  lindex $ends 0
}

# Logic value of the pin or port that drives a pin's net, as the mode's constants set it
proc driver_value {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {$driver eq ""} { set driver [get_pins -of_objects $net -filter "direction == output"] }
  sta::pin_sim_logic_value $driver
}

proc start_name {start} {
  get_full_name [expr {[$start is_top_level_port] ? $start : [get_cells -of_objects $start]}]
}

# Late clock arrival at the register that launches from a startpoint pin
proc launch_arrival {start} {
  set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} { error "no single clock pin at [get_full_name $start]" }
  sta::time_ui_sta [get_property $clock_pin arrival_max_rise]
}

# Appends the worst path of a selection to a report and returns its slack, or none
proc report_worst {file title args} {
  set channel [open $file a]
  puts $channel "$title\n"
  set end [worst_end {*}$args]
  if {$end eq ""} {
    puts $channel "none\n"
    close $channel
    return none
  }
  close $channel
  set slack [ps [$end slack]]
  set start [get_property $end startpoint]
  set from [expr {[$start is_top_level_port] ? $start : [get_cells -of_objects $start]}]
  set side [lindex $args [expr {[lsearch -exact $args -path_delay] + 1}]]
  report_checks -path_delay $side -from $from -to [$end pin] -format full_clock_expanded -digits 1 >> $file
  return $slack
}

proc cells {patterns} {
  set found [get_cells -quiet $patterns]
  if {![llength $found]} { error "no instance matches $patterns" }
  return $found
}

# The clock port that reaches a pin through buffers and inverters alone, or nothing
proc clock_root {pin} {
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    set port [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {$port ne ""} { return [get_full_name $port] }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { return "" }
    set cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} { return "" }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
}

set started [clock seconds]
if {[catch {
  set mode [need TIMING_MODE]
  set corner [need TIMING_CORNER]
  set output [need TIMING_OUT]
  file mkdir $output

  # Libraries, layout and parasitics
  suppress_message STA 1212
  # lclk, eclk and rclk have no common period, and every crossing between them has a max delay
  suppress_message STA 1010
  foreach library [need TIMING_LIBS] { read_liberty [need_file $library] }
  set database [need_file [need TIMING_DB]]
  if {[file extension $database] eq ".odb"} {
    read_db $database
  } else {
    foreach lef [need TIMING_LEFS] { read_lef [need_file $lef] }
    read_def $database
  }
  if {[llength [get_cells *]] == 0} { error "$database holds no instances" }

  # The port budgets count from the mean arrival at the registers, which the constraints
  # measure as they are read, so the parasitics come first.
  set spef [need_file [need TIMING_SPEF]]
  read_spef $spef

  # Root gates: clock gates whose clock comes from a port through buffers alone
  set gates [get_cells -filter "ref_name =~ ICG*"]
  set roots {}
  foreach gate $gates {
    set port [clock_root [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]]
    if {$port ne ""} { lappend roots $gate $port }
  }
  if {![llength $roots]} { error "no clock gate sits at a clock port" }

  # OpenSTA drops the unconditional rising arc of a clock gate whose enable or test enable
  # the mode holds at 1 (the always-on branch gates in func, the tclk gates and, through
  # scan_en, every leaf gate in shift), and the registers behind it would see no rising
  # edge. Both pins of every gate are set to don't-care, so each gate times as open, except
  # the gates that the mode holds closed (TIMING_CLOSED_GATES), whose pins are set to 0.
  # This comes before the constraints, because the port budgets count from the mean arrival
  # at the registers, which is measured as they are read. With the closed gates open there,
  # shift took another register as the tclk reference than the sign-off command, 2.2 ps
  # off at TT.
  if {![info exists ::env(TIMING_CLOSED_GATES)]} { error "TIMING_CLOSED_GATES is not set" }
  set closed_names [lsort [string trim $::env(TIMING_CLOSED_GATES)]]
  foreach gate $gates {
    set value [expr {[get_full_name $gate] in $closed_names ? "zero" : "dc"}]
    set_logic_$value [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set_logic_$value [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  }

  # Mode constraints on the built tree
  set ::clock_tree_built 1
  read_sdc [need_file [need TIMING_SDC]]
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_crpr_enabled 1
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # The timer kept the reduced port nets from that measurement, before the constraints set
  # the port loads. Reading the parasitics again makes it reduce them with their loads.
  read_spef $spef

  # A gate that the mode holds closed (the functional root gates in shift, the tclk gates
  # otherwise) gets its enables back at 0. With its output unknown, the timer would pick
  # the branch mux's conditional arcs as if both of its clock inputs could switch.
  set held {}
  foreach gate $gates {
    set enables [list [get_pins -of_objects $gate -filter "lib_pin_name == ENA"] \
      [get_pins -of_objects $gate -filter "lib_pin_name == SE"]]
    if {[lmap pin $enables { driver_value $pin }] eq {0 0}} {
      set_logic_zero $enables
      lappend held [get_full_name $gate]
      puts "clock gate held closed: [get_full_name $gate]"
    }
  }
  if {[lsort $held] ne $closed_names} {
    error "the mode holds closed {[lsort $held]}, but TIMING_CLOSED_GATES names {$closed_names}"
  }

  foreach {clock pin} [array get ::clock_arrival::chosen] {
    puts "port budget reference [lindex [split $clock ,] 0]: [lindex [split $clock ,] 1]"
  }

  # Path groups
  # Ports and clock gate enables are taken out of the clock groups. The crossings' bounds
  # stay in the timer's own path delay group. The reset ports' bounds go with the inputs,
  # except those that end at a gate enable, which the timer counts as clock gating.
  set enables [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
  group_path -name input_ports -from [all_inputs -no_clocks]
  group_path -name output_ports -to [all_outputs]
  group_path -name clock_gating -to $enables

  set rows {
    lclk          lclk
    eclk          eclk
    rclk          rclk
    tclk          tclk
    crossings     {{path delay}}
    input_ports   input_ports
    output_ports  output_ports
    clock_gating  {clock_gating {gated clock}}
    recovery      asynchronous
  }
  set table [open $output/groups.txt w]
  fconfigure $table -buffering line
  puts $table "session $mode $corner"
  set worst {setup 1.0 hold 1.0}
  foreach {row groups} $rows {
    set line "group $row"
    foreach {side name} {max setup min hold} {
      set slacks [group_slacks $side $groups]
      append line " $name [summary $slacks]"
      foreach slack $slacks { dict set worst $name [expr {min([dict get $worst $name], $slack)}] }
    }
    puts $table $line
  }

  # Port paths by the clock of their budget, one row for each budget, which the check of
  # the standalone constraints compares. The reset ports' bounds have no clock and stay
  # in the input row alone.
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    foreach {direction group key} {input input_ports -from output output_ports -to} {
      set line "ports $direction $clock"
      foreach {side name} {max setup min hold} {
        set end [worst_end -path_delay $side $key [get_clocks $clock] -path_group [list $group]]
        append line " $name [expr {$end eq "" ? "none" : [ps [$end slack]]}]"
      }
      puts $table $line
    }
  }

  # Endpoints timed, over every group
  foreach {side name} {max setup min hold} {
    set endpoints {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      dict set endpoints [get_full_name [$end pin]] 1
    }
    puts $table "endpoints $name [dict size $endpoints]"
  }

  # The groups must hold the worst path of the whole design
  foreach {side name} {max setup min hold} {
    set end [worst_end -path_delay $side]
    set overall [expr {$end eq "" ? 1.0 : [$end slack]}]
    if {abs($overall - [dict get $worst $name]) > 1e-15} {
      error "worst $name slack [ps $overall] ps lies outside the groups ([ps [dict get $worst $name]] ps)"
    }
    puts $table "worst $name [ps $overall]"
  }

  # Enable slack of each root gate, from any startpoint. The budget takes the worst path
  # from a register: its launch clock arrival, the capture clock arrival at the gate, the
  # gate's setup time and the period, and the latest launch over every register that drives
  # the enable. In test mode the reset ports reach the enables too, under their max delay.
  # The paths from registers are searched apart, because OpenSTA lists only the port's
  # paths to some enables when both kinds end there.
  file delete $output/root_gates.rpt
  foreach {gate port} $roots {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set line "gate [get_full_name $gate] $port"
    set launchers {}
    foreach pin [get_fanin -to $enable -flat -startpoints_only -trace_arcs enabled] {
      if {![$pin is_top_level_port]} { lappend launchers [get_cells -of_objects $pin] }
    }
    set end [worst_end -path_delay max -to $enable]
    if {$end eq ""} {
      append line " setup none"
    } else {
      append line " setup [ps [$end slack]] from [start_name [get_property $end startpoint]]"
      set registers {}
      if {[llength $launchers]} {
        set registers [lmap end [find_timing_paths -path_delay max -from $launchers -to $enable \
          -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
          list [$end slack] [get_property $end startpoint] [$end target_clk_delay] [$end margin] \
            [[$end target_clk] period] [$end data_required_time]
        }]
      }
      if {![llength $registers]} {
        append line " budget none"
      } else {
        lassign [lindex [lsort -real -index 0 $registers] 0] slack start capture gate_setup period required
        append line " budget [ps $slack] from [start_name $start]"
        append line " launch [ps [launch_arrival $start]] capture [ps $capture] gate_setup [ps $gate_setup]"
        append line " period [ps $period] uncertainty_crpr [ps [expr {$required - $period - $capture + $gate_setup}]]"
        set latest [lindex [lsort -real -decreasing -index 0 [lmap path $registers {
          list [launch_arrival [lindex $path 1]] [start_name [lindex $path 1]]
        }]] 0]
        append line " latest_launch [ps [lindex $latest 0]] [lindex $latest 1]"
      }
    }
    set end [worst_end -path_delay min -to $enable]
    append line " hold [expr {$end eq "" ? "none" : [ps [$end slack]]}]"
    puts $table $line
    report_worst $output/root_gates.rpt "Root gate [get_full_name $gate], setup" -path_delay max -to $enable
    if {[llength $launchers]} {
      report_worst $output/root_gates.rpt "Root gate [get_full_name $gate], setup from a register" \
        -path_delay max -from $launchers -to $enable
    }
    report_worst $output/root_gates.rpt "Root gate [get_full_name $gate], hold" -path_delay min -to $enable
  }

  # Worst setup and hold of the known critical path types
  set types [list \
    read_mux [list -from [cells {u_ingress_store.ds_held* u_ingress_store.u_ds?.u_macro}]] \
    credit_loop [list -from [cells u_credit_ctl.free_*]] \
    timer_array [list -from [cells {u_np_tracker.age_q* u_np_tracker.group_tick_q* u_np_tracker.group_window_q* u_np_tracker.group_warn_q*}]] \
    root_gate_enable [list -to [get_pins -of_objects [dict keys $roots] -filter "lib_pin_name == ENA"]] \
    input_port [list -from [all_inputs -no_clocks]] \
    output_port [list -to [all_outputs]]]
  file delete $output/types.rpt
  foreach {type selection} $types {
    set line "type $type"
    foreach {side name} {max setup min hold} {
      append line " $name [report_worst $output/types.rpt "Type $type, $name" -path_delay $side {*}$selection]"
    }
    puts $table $line
  }

  # Worst path of each group
  report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded -digits 1 > $output/setup.rpt
  report_checks -path_delay min -group_path_count 1 -sort_by_slack -format full_clock_expanded -digits 1 > $output/hold.rpt

  puts $table "seconds [expr {[clock seconds] - $started}]"
  close $table
} message]} {
  puts "FAIL timing-report: $message"
  exit 1
}
puts "timing-report $mode $corner: done in [expr {[clock seconds] - $started}] s"
exit 0
