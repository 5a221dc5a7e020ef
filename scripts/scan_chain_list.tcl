# Scan chains of a stitched netlist, traced from scan_in to scan_out, for the scan shift simulation

set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef/fakeram_256x128.lef
read_lef $lef/fakeram7_64x256.lef
read_verilog $::env(NETLIST)
link_design sra
set block [ord::get_db_block]

# The OCC control chain is built in the RTL from plain registers with an
# enable, so it is not traced. Its length and order are the interface's.
set occ_chain 32
set occ_chain_length 10

# A net that the port drives with its own polarity, directly or through
# buffers and the inverter pairs of repair
proc from_port {net port} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    if {[regexp {^INV} [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Next stages seen from a net, through buffers, inverters and the output
# gates that test_mode or scan_en opens: scan inputs and scan_out ports, each
# as {kind object inversions}. Functional loads are passed over.
proc next_stages {net} {
  set found {}
  set visited {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set through 0
      if {[regexp {^SDF} $cell]} {
        if {$pin eq "SI"} {
          lappend found [list register $inst $inversions]
        }
        continue
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
        set through 1
      } elseif {[regexp {^AND2} $cell]} {
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && $other ne $iterm && [$other getNet] ne "NULL"
              && ([from_port [$other getNet] test_mode] || [from_port [$other getNet] scan_en])} {
            set through 1
          }
        }
      }
      if {!$through} continue
      set invert [regexp {INV} $cell]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [list [$out getNet] [expr {$inversions + $invert}]]
        }
      }
    }
  }
  return $found
}

# Scan registers, each to be met exactly once
set scan_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    dict set scan_registers [$inst getName] 0
  }
}

set chain_count [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] {scan_in\[*\]}]]
if {$chain_count != $occ_chain + 1} {
  error "netlist has $chain_count scan inputs, expected [expr {$occ_chain + 1}]"
}

set lengths {}
set inverts {}
set comments {}
for {set index 0} {$index < $chain_count} {incr index} {
  if {$index == $occ_chain} {
    lappend lengths $occ_chain_length
    lappend inverts 0
    lappend comments "chain $index: OCC control chain, $occ_chain_length registers as specified"
    continue
  }
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$in_net eq "NULL"} {
    error "scan_in\[$index\] is not connected"
  }

  # Each SDFH register gives QN, so it inverts on its own
  set net $in_net
  set length 0
  set inversions 0
  set first ""
  set last ""
  while 1 {
    set stages [next_stages $net]
    if {[llength $stages] != 1} {
      set from [expr {$last eq "" ? "scan_in\[$index\]" : [$last getName]}]
      error "chain $index: [llength $stages] next stages after $from ($stages)"
    }
    lassign [lindex $stages 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        error "chain $index ends at $object"
      }
      break
    }
    set name [$object getName]
    if {![dict exists $scan_registers $name] || [dict get $scan_registers $name]} {
      error "chain $index: $name met twice"
    }
    dict set scan_registers $name 1
    if {$first eq ""} {
      set first $object
    }
    set last $object
    incr length
    incr inversions
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $index: $name drives nothing"
    }
  }
  if {$length == 0} {
    error "chain $index holds no register"
  }
  lappend lengths $length
  lappend inverts [expr {$inversions % 2}]
  set ends [string map {\\ {}} "[$first getName] to [$last getName]"]
  lappend comments "chain $index: $length registers, [expr {$inversions % 2 ? "inverting" : "not inverting"}], $ends"
  puts [lindex $comments end]
}

set unchained [lsort [dict keys [dict filter $scan_registers value 0]]]
if {[llength $unchained]} {
  error "[llength $unchained] scan registers on no chain, such as [lindex $unchained 0]"
}
puts "[dict size $scan_registers] scan registers on [expr {$chain_count - 1}] core chains"

set file [open $::env(CHAINS) w]
puts $file "// Generated by scripts/scan_chain_list.tcl from $::env(NETLIST)"
foreach line $comments {
  puts $file "// $line"
}
puts $file "localparam int CHAIN_LENGTH \[$chain_count\] = '{[join $lengths {, }]};"
puts $file "localparam bit CHAIN_INVERTS \[$chain_count\] = '{[join $inverts {, }]};"
close $file
