# Clock domains and synchronizer stages of registers, by tracing the netlist

set ::functional_clocks {lclk eclk rclk}

# Clock ports that reach a net through buffers, clock gates and clock muxes
proc clock_sources {net} {
  set key [$net getName]
  if {[info exists ::clock_memo($key)]} { return $::clock_memo($key) }
  set ::clock_memo($key) {}
  set found {}
  foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} continue
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {[string match ICG* $cell] && [[$input getMTerm] getName] ne "CLK"} continue
      lappend found {*}[clock_sources [$input getNet]]
    }
  }
  set ::clock_memo($key) [lsort -unique $found]
}

proc functional_clocks_of {inst} {
  set clocks {}
  foreach port [clock_sources [[$inst findITerm CLK] getNet]] {
    if {$port in $::functional_clocks} { lappend clocks $port }
  }
  return $clocks
}

proc domain {inst} {
  set clocks [functional_clocks_of $inst]
  if {[llength $clocks] != 1} { error "[$inst getName] is clocked by {$clocks}" }
  return $clocks
}

# A register that samples a register of another domain within a few gates,
# as a synchronizer's first stage does through its reset gate. Buffers and
# inverters don't count as gates, because repair adds and removes them after
# the trace.
proc first_stage {inst} {
  set own [domain $inst]
  set work [list [list [[$inst findITerm D] getNet] 0]]
  set seen {}
  while {[llength $work] && [dict size $seen] < 128} {
    set work [lassign $work item]
    lassign $item net gates
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set cell [[$driver getMaster] getName]
      if {[regexp {^(DFF|SDF)} $cell]} {
        if {[functional_clocks_of $driver] ne $own} { return 1 }
        continue
      }
      if {[$driver isBlock]} continue
      set depth [expr {[regexp {^(BUF|INV|HB)} $cell] ? $gates : $gates + 1}]
      if {$depth > 2} continue
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} { lappend work [list [$input getNet] $depth] }
      }
    }
  }
  return 0
}
