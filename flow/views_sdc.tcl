# Standalone constraints of the routed block for one mode at one corner

# The kit's libraries have timing groups on output pins, reported for every cell
suppress_message STA 1212
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(VIEWS_DEF)

# The parasitics come first, so that the mean clock arrival is measured on the
# extracted wires, as at sign-off.
read_spef $::env(VIEWS_SPEF)

# Each budget counts from the register nearest the mean arrival, and registers
# within a fraction of a ps of the mean differ by several ps in early and late
# arrival. The session must pick the register that sign-off picks, so it runs
# in the sign-off timer and sets the clock gates up as the timing report does.
# The timer drops a gate's unconditional rising arc where the mode holds ENA or
# SE at 1, so both pins are don't-care, except on the gates that the mode holds
# closed (VIEWS_CLOSED_GATES), which are held at 0.
set gates [get_cells -filter "ref_name =~ ICG*"]
set closed_names [lsort [string trim $::env(VIEWS_CLOSED_GATES)]]
foreach gate $gates {
  set value [expr {[get_full_name $gate] in $closed_names ? "zero" : "dc"}]
  set_logic_$value [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set_logic_$value [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
}

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/$::env(VIEWS_MODE).sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The port nets were reduced before the constraints set their loads
read_spef $::env(VIEWS_SPEF)

# The named gates must be exactly those whose enables the mode holds at 0
set held {}
foreach gate $gates {
  set values {}
  foreach name {ENA SE} {
    set net [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == $name"]]
    set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {$driver eq ""} { set driver [get_pins -of_objects $net -filter "direction == output"] }
    lappend values [sta::pin_sim_logic_value $driver]
  }
  if {$values eq {0 0}} { lappend held [get_full_name $gate] }
}
if {[lsort $held] ne $closed_names} {
  error "the mode holds closed {[lsort $held]}, but VIEWS_CLOSED_GATES names {$closed_names}"
}

report_worst_slack -max
report_worst_slack -min

# Constraints as the timer holds them
set raw $::env(VIEWS_OUT).raw
write_sdc -no_timestamp -digits 3 $raw
set file [open $raw]
set lines [split [read $file] \n]
close $file
file delete $raw

# One command per entry, with its continuation lines
set commands {}
set command ""
foreach line $lines {
  if {$command eq "" && ([string match #* $line] || [string trim $line] eq "")} continue
  # The gate settings above belong to this session
  if {$command eq "" && [string match set_logic_* $line]} continue
  append command $line
  if {[string index $line end] eq "\\"} {
    append command \n
    continue
  }
  lappend commands $command
  set command ""
}

# Reference pins to numbers
# The timer takes the reference pin's arrival on the same side as the path it
# checks, the late one for setup (-max) and the early one for hold (-min), on
# inputs and outputs alike.
set delay_form {^(set_(input|output)_delay) ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
set resolved {}
set references {}
foreach command $commands {
  if {![string match *-reference_pin* $command]} {
    lappend resolved $command
    continue
  }
  if {![regexp $delay_form $command -> name direction budget clock side reference ports]} {
    error "no rule to resolve the reference pin in: $command"
  }
  set pin [get_pins $reference]
  set clocks [lmap each [get_property $pin clocks] { get_name $each }]
  if {$clocks ne [list $clock]} { error "$reference is reached by {$clocks}, not by $clock alone" }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  dict set references $clock [list $reference $early $late]
  set arrival [expr {$side eq "max" ? $late : $early}]
  set value [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
  lappend resolved [format "%s %.3f -clock \[get_clocks {%s}\] -%s -add_delay %s" $name $value $clock $side $ports]
}

# Exceptions and derates in a fixed order, whatever order the timer keeps
foreach kind {set_max_delay set_min_delay set_false_path set_multicycle_path set_timing_derate} {
  set positions {}
  set texts {}
  set index 0
  foreach command $resolved {
    if {[lindex [split $command] 0] eq $kind} {
      lappend positions $index
      lappend texts $command
    }
    incr index
  }
  foreach position $positions text [lsort -dictionary $texts] { lset resolved $position $text }
}

# The sign-off session sets the analysis type outside the constraints, so it
# is added here.
lappend resolved "set_operating_conditions -analysis_type on_chip_variation"

# Bus widths, so that a whole bus is written as one pattern
set width {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} { dict incr width $bus }
}

# Commands that differ only in their port are joined
set groups {}
foreach command $resolved {
  if {[regexp {^(.*) \[get_ports \{([^\} ]+)\}\]$} $command -> head port] && ![string match *\n* $command]} {
    dict lappend groups $head $port
  } else {
    dict set groups $command {}
  }
}

set budgets "Port budgets, counted from the mean clock arrival at $::env(VIEWS_CORNER)"
set variation "On-chip variation"
set loads "Port drivers and loads"
set titles [list create_clock Clocks set_input_delay $budgets set_output_delay $budgets \
  set_max_delay Exceptions set_false_path Exceptions set_case_analysis Mode \
  set_timing_derate $variation set_operating_conditions $variation set_load $loads set_driving_cell $loads]

set out [open $::env(VIEWS_OUT) w]
puts $out "# Goral-SRA $::env(VIEWS_MODE) mode of the routed block at $::env(VIEWS_CORNER), standalone (ps, fF)"
puts $out "# Generated by make views (flow/views_sdc.tcl) from constraints/$::env(VIEWS_MODE).sdc and the routed layout"
dict for {clock entry} $references {
  lassign $entry reference early late
  puts $out [format "# %s budgets count from %s, which %s reaches %.3f (early) to %.3f ps (late) after its edge at the %s pin" \
    $clock $reference $clock $early $late $clock]
}
set title ""
dict for {head ports} $groups {
  set kind [lindex [split $head] 0]
  if {[dict exists $titles $kind] && [dict get $titles $kind] ne $title} {
    set title [dict get $titles $kind]
    puts $out "\n# $title"
  }
  if {![llength $ports]} {
    puts $out $head
    continue
  }
  set names {}
  set buses {}
  foreach port [lsort -dictionary $ports] {
    if {[regexp {^(.+)\[\d+\]$} $port -> bus]} { dict lappend buses $bus $port } else { lappend names $port }
  }
  dict for {bus bits} $buses {
    if {[llength $bits] == [dict get $width $bus]} { lappend names "$bus\[*\]" } else { lappend names {*}$bits }
  }
  puts $out "$head \[get_ports {[join [lsort -dictionary $names]]}\]"
}
close $out
