# Standalone constraints of one mode on the routed netlist, against the sign-off slack and the timing report's rows

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set tolerance $::env(VIEWS_SDC_TOLERANCE)
set row_tolerance $::env(VIEWS_ROW_TOLERANCE)

proc read_text {path} {
  if {![file readable $path]} { error "cannot read $path" }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Worst slack in ps of the paths that the options select, or none
proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return none }
  expr {[[lindex $ends 0] slack] * 1e12}
}

# Worst slack over the named path groups, or none
proc group_worst {side groups} {
  set slacks {}
  foreach group $groups {
    if {![sta::is_path_group_name $group]} continue
    set slack [worst -path_delay $side -path_group [list $group]]
    if {$slack ne "none"} { lappend slacks $slack }
  }
  expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}
}

# One line for a row, setup and hold against the report's figures; none must meet none
proc compare_row {name ours theirs limit} {
  global mode corner
  set verdict ok
  set text ""
  foreach check {setup hold} mine $ours figure $theirs {
    if {$mine eq "none" || $figure eq "none"} {
      if {$mine ne $figure} { set verdict FAIL }
      append text [format "  %-5s %9s (report %7s)        " $check $mine $figure]
      continue
    }
    set off [expr {$mine - $figure}]
    if {abs($off) > $limit} { set verdict FAIL }
    append text [format "  %-5s %9.3f (report %7.1f, %+.3f)" $check $mine $figure $off]
  }
  puts [format "%-4s %-7s %-2s %-14s%s" $verdict $mode $corner $name $text]
  expr {$verdict ne "ok"}
}

if {[catch {
  # The kit's libraries have timing groups on output pins, which the reader
  # reports for every cell. They have no bearing on this check.
  suppress_msg 1212
  foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design sra
  read_spef $::env(VIEWS_SPEF)

  # Every message while the constraints are read is a line that did not apply
  sta::redirect_string_begin
  set failed [catch { read_sdc $::env(VIEWS_SDC) } message]
  set messages [sta::redirect_string_end]
  if {$failed} { error "$::env(VIEWS_SDC): $message" }
  if {[string trim $messages] ne ""} { error "$::env(VIEWS_SDC) did not apply cleanly:\n$messages" }

  set ::sta_crpr_enabled 1
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # Worst slack against the sign-off report
  set report [read_text $::env(VIEWS_REPORT)]
  set misses 0
  foreach {check side} {setup max hold min} {
    set key ${check}_slack_${mode}_${corner}_ns
    if {![regexp "\"$key\": (\[-0-9.eE+\]+)" $report -> signoff]} { error "$::env(VIEWS_REPORT) has no $key" }
    set signoff [expr {$signoff * 1000.0}]
    set slack [worst_slack -$side]
    set off [expr {$slack - $signoff}]
    set verdict [expr {abs($off) <= $tolerance ? "ok" : "FAIL"}]
    if {$verdict ne "ok"} { incr misses }
    puts [format "%-4s %-7s %-2s %-5s standalone %8.3f ps  sign-off %8.3f ps  off %+6.3f ps" \
      $verdict $mode $corner $check $slack $signoff $off]
  }

  # The timing report's rows of this mode and corner
  set path $::env(VIEWS_GROUPS)
  set number {^(-?[0-9]+\.[0-9]|none)$}
  set rows {}
  set finished 0
  foreach line [split [string trim [read_text $path]] \n] {
    set words [split $line]
    switch -- [lindex $words 0] {
      session {
        if {[lrange $words 1 end] ne [list $mode $corner]} { error "$path is of session [lrange $words 1 end]" }
      }
      group {
        if {[llength $words] != 10 || [lindex $words 2] ne "setup" || [lindex $words 6] ne "hold"
            || ![regexp $number [lindex $words 3]] || ![regexp $number [lindex $words 7]]} {
          error "$path: cannot read '$line'"
        }
        dict set rows [lindex $words 1] [list [lindex $words 3] [lindex $words 7]]
      }
      ports {
        if {[llength $words] != 7 || [lindex $words 1] ni {input output} || [lindex $words 3] ne "setup"
            || [lindex $words 5] ne "hold" || ![regexp $number [lindex $words 4]] || ![regexp $number [lindex $words 6]]} {
          error "$path: cannot read '$line'"
        }
        dict set rows [lindex $words 1]/[lindex $words 2] [list [lindex $words 4] [lindex $words 6]]
      }
      seconds { set finished 1 }
      endpoints - worst - gate - type {}
      default { error "$path: cannot read '$line'" }
    }
  }
  if {!$finished} { error "$path: the session did not finish" }

  # The timing report's path groups. Ports and clock gate enables are taken out
  # of the clock groups, the crossings stay in the timer's path delay group, and
  # the reset ports' bounds go with the inputs unless they end at a gate enable.
  set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
  if {![llength $enables]} { error "no clock gate enable in the netlist" }
  group_path -name input_ports -from [all_inputs -no_clocks]
  group_path -name output_ports -to [all_outputs]
  group_path -name clock_gating -to $enables

  set groups {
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
  set checked {}
  foreach {row names} $groups {
    if {![dict exists $rows $row]} { error "$path has no row $row" }
    set ours [list [group_worst max $names] [group_worst min $names]]
    incr misses [compare_row $row $ours [dict get $rows $row] $row_tolerance]
    lappend checked $row
  }

  # Port paths by the clock of their budget, so that every budget is compared
  # even where another clock's ports hold the worst path of the group
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    foreach {direction group key} {input input_ports -from output output_ports -to} {
      set row $direction/$clock
      if {![dict exists $rows $row]} { error "$path has no row for the $direction ports on $clock" }
      set ours {}
      foreach side {max min} {
        lappend ours [worst -path_delay $side $key [get_clocks $clock] -path_group [list $group]]
      }
      incr misses [compare_row $row $ours [dict get $rows $row] $row_tolerance]
      lappend checked $row
    }
  }
  foreach row [dict keys $rows] {
    if {$row ni $checked} { error "$path has a row $row that the standalone constraints do not give" }
  }

  if {$misses} {
    error "$misses comparison(s) out of tolerance ($tolerance ps against sign-off, $row_tolerance ps against the timing report)"
  }
} message]} {
  puts "FAIL $mode $corner: $message"
  exit 1
}