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
# as a synchronizer's first stage does through its reset gate
proc first_stage {inst} {
  set own [domain $inst]
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set cell [[$driver getMaster] getName]
        if {[regexp {^(DFF|SDF)} $cell]} {
          if {[functional_clocks_of $driver] ne $own} { return 1 }
          continue
        }
        if {[$driver isBlock]} continue
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set nets [lrange $next 0 63]
  }
  return 0
}
