# Power group, clock and clock branch of every instance in the functional mode
# Run it from the project root, because the constraints source their neighbours by relative path.

proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "$name is not set" }
  string trim $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} { error "cannot read $path" }
  return $path
}

proc clock_names {clocks} {
  set names {}
  foreach clock $clocks { lappend names [get_name $clock] }
  lsort -unique $names
}

# The clock of a set of branch clocks, and the branch when there is one. Pins that see both
# branches of a clock, or two clocks, are reported as such.
proc domain {names} {
  if {[llength $names] == 0} { return [list none -] }
  set clocks {}
  set branches {}
  foreach name $names {
    if {[regexp {^(.*)_(on|core)$} $name -> clock branch]} {
      lappend clocks $clock
      lappend branches $branch
    } else {
      lappend clocks $name
      lappend branches trunk
    }
  }
  set clocks [lsort -unique $clocks]
  set branches [lsort -unique $branches]
  if {[llength $clocks] > 1} { return [list crossing [join $clocks +]] }
  if {[llength $branches] > 1} { return [list $clocks both] }
  list $clocks $branches
}

if {[catch {
  # Libraries and layout
  foreach lib [need GROUPS_LIBS] { read_liberty [need_file $lib] }
  set database [need_file [need GROUPS_DB]]
  foreach lef [need GROUPS_LEFS] { read_lef [need_file $lef] }
  read_def $database
  if {[llength [get_cells *]] == 0} { error "$database holds no instances" }

  read_sdc [need_file [need GROUPS_SDC]]
  set_propagated_clock [all_clocks]

  # OpenSTA passes no clock through a gate whose enable is held at 1, and the always-on
  # gates are held so in func. Their enables are set to don't-care, so the gate passes it.
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      set_logic_dc $enable
      puts "clock gate enable held at 1: [get_full_name $enable]"
    }
  }

  # One clock for each branch, at the output of its OCC's branch mux. The trunk from the port
  # to the branch gates and the OCC's pulse logic keep the port's clock.
  foreach {occ clock} {u_occ_l lclk u_occ_e eclk} {
    foreach branch {on core} {
      set pin [get_pins -quiet $occ.u_${branch}_mux.u_ao22/Y]
      if {[llength $pin] != 1} { error "no branch mux output $occ.u_${branch}_mux.u_ao22/Y" }
      create_generated_clock -name ${clock}_$branch -source [get_ports $clock] -divide_by 1 $pin
    }
  }

  # Instances, grouped as the power report groups them
  set table [open [need GROUPS_OUT] w]
  puts $table "instance\tcell\tgroup\tclock\tbranch"
  set count [dict create]
  foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    set clock_outputs 0
    set output_clocks {}
    foreach pin $outputs {
      set clocks [clock_names [get_property $pin clocks]]
      if {[llength $clocks] > 0} {
        incr clock_outputs
        lappend output_clocks {*}$clocks
      }
    }
    set register_pins 0
    set register_clocks {}
    set input_clocks {}
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      set clocks [clock_names [get_property $pin clocks]]
      lappend input_clocks {*}$clocks
      if {[get_property $pin is_register_clock]} {
        incr register_pins
        lappend register_clocks {*}$clocks
      }
    }
    set master [[sta::sta_to_db_inst $inst] getMaster]

    if {[llength $outputs] == 0} {
      set group physical
      set names {}
    } elseif {[$master isBlock]} {
      set group macro
      set names $input_clocks
    } elseif {$clock_outputs == [llength $outputs]} {
      set group clock
      set names $output_clocks
    } elseif {$register_pins > 0} {
      set group sequential
      set names $register_clocks
    } else {
      # Logic takes the clocks of the paths through its outputs
      set group combinational
      set names {}
      foreach pin $outputs {
        lappend names {*}[clock_names [get_property $pin clock_domains]]
      }
    }
    lassign [domain [lsort -unique $names]] clock branch
    puts $table "$name\t$cell\t$group\t$clock\t$branch"
    dict incr count "$group $clock $branch"
  }
  close $table

  foreach key [lsort [dict keys $count]] {
    puts "instances: $key [dict get $count $key]"
  }
} message]} {
  puts "FAIL power-groups could not run: $message"
  exit 1
}
puts "power-groups: PASS"
exit 0
