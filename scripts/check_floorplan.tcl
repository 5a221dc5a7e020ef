# Floorplan and scan targets of the placed or routed design
# Reads PLACED_DEF, SYNTH_STAT (the synthesis cell report) and FLOW_CONFIG from the
# environment, and exits 1 on any miss or error.

set failures 0
proc verdict {name ok detail} {
  puts [format "%-4s %-24s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

proc setting {name} {
  set file [open $::env(FLOW_CONFIG)]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name\\s*=\\s*(.*)$" $text -> value]} { error "$::env(FLOW_CONFIG) sets no $name" }
  string trim $value
}

proc um {dbu} { ord::dbu_to_microns $dbu }

# Design
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} { set platform $::env(FLOW_HOME)/platforms/asap7 }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
source flow/scan_trace.tcl

# Outline: 1.5 times as tall as wide, 53% of the synthesized area
set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
verdict aspect [expr {abs($height / $width - 1.5) < 0.005}] [format "core %.2f x %.2f um, ratio %.3f" $width $height [expr {$height / $width}]]
set stat [open $::env(SYNTH_STAT)]
if {![regexp -line {^\s*\d+\s+([0-9.]+)\s+cells\s*$} [read $stat] -> synth_area]} { error "no cell area in $::env(SYNTH_STAT)" }
close $stat
set share [expr {$synth_area / ($width * $height)}]
verdict utilization [expr {abs($share - 0.53) < 0.02}] [format "synthesized %.0f um2 is %.1f%% of the core (53%% planned)" $synth_area [expr {100 * $share}]]
set same 1
foreach want [setting CORE_AREA] have [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] {
  if {abs($want - $have) > 0.001} { set same 0 }
}
verdict core_area $same "CORE_AREA as in the settings"

# Macros: bands, orientations with the M4 pins on a vertical edge, inside the core, apart
set expected {u_ds0 {MY bottom} u_ds1 {R0 bottom} u_ds2 {MY bottom} u_ds3 {R0 bottom}
              u_cb0 {MY top} u_cb1 {R0 top} u_fhs {R0 top} u_nph {R0 middle}}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros"
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach inst $macros {
  set name [lindex [split [$inst getName] .] end-1]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {![dict exists $expected $name]} {
    verdict macro/$name 0 "not in the floorplan"
    continue
  }
  lassign [dict get $expected $name] want band
  set bottom [um [expr {[$box yMin] - [$core yMin]}]]
  set top [um [expr {[$core yMax] - [$box yMax]}]]
  switch $band {
    bottom { set in_band [expr {$bottom < $row_height}] }
    top { set in_band [expr {$top < $row_height}] }
    middle { set in_band [expr {$bottom > 80 && $top > 80}] }
  }
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set ok [expr {$orient eq $want && $orient in {R0 MX MY} && $in_band && $inside && $fixed}]
  verdict macro/$name $ok "$orient in the $band band, [$inst getPlacementStatus]"
}
set overlaps 0
foreach a $macros {
  foreach b $macros {
    if {$a eq $b} continue
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} { incr overlaps }
  }
}
verdict macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# Keep-outs: no cell within 1 um of a macro
set halo [ord::microns_to_dbu 1.0]
set intruders 0
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr cells
  set c [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$c getDX]] * [um [$c getDY]]}]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$c xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$c xMax] && [$c yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$c yMax]} {
      incr intruders
    }
  }
}
verdict halo [expr {$intruders == 0}] "$intruders cells within 1 um of a macro"
set macro_area 0.0
foreach macro $macros { set macro_area [expr {$macro_area + [um [[$macro getBBox] getDX]] * [um [[$macro getBBox] getDY]]}] }
puts [format "     placed: %d cells, %.0f um2 of cells and %.0f um2 of macros, %.1f%% of the core" \
  $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

# Pins: sides and heights
set die [$block getDieArea]
set die_height [um [$die dy]]
set rules {
  rx_*      left  0.0   0.47
  fc_*      left  0.47  0.495
  lclk      left  0.497 0.503
  tx_*      left  0.505 1.0
  emu_dn_*  right 0.0   0.49
  eclk      right 0.497 0.503
  emu_up_*  right 0.51  1.0
  ring_*    bottom 0 1
  scan_*    bottom 0 1
  test_mode bottom 0 1
  *rst_n    bottom 0 1
  rclk      bottom 0 1
  tclk      bottom 0 1
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list [expr {$x - [$die xMin]}] left [expr {[$die xMax] - $x}] right [expr {$y - [$die yMin]}] bottom [expr {[$die yMax] - $y}] top]
  set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  set height [expr {[um [expr {$y - [$die yMin]}]] / $die_height}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set placed 0
  foreach {pattern edge low high} $rules {
    if {[string match $pattern $name]} {
      set placed [expr {$side eq $edge && $height >= $low && $height <= $high}]
      break
    }
  }
  if {!$placed || $layer ni {M4 M5}} { lappend misplaced "$name ($side [format %.2f $height] $layer)" }
}
verdict pins [expr {![llength $misplaced]}] "$signal_pins signal pins, misplaced: [lrange $misplaced 0 4]"

# Routing layers: signals on M2 to M7, supply pins on M9
verdict signal_layers [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}] "[setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
foreach supply {VDD VSS} {
  set layers {}
  set net [$block findNet $supply]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  set strap_layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { lappend strap_layers [[$box getTechLayer] getName] }
    }
  }
  set strap_layers [lsort -unique $strap_layers]
  verdict grid/$supply [expr {[lsort -unique $layers] eq "M9" && $strap_layers eq {M1 M2 M3 M4 M5 M6 M7 M8 M9}}] "pins on [lsort -unique $layers], wires on $strap_layers"
}

# Supplies: every cell's supply pins on VDD and VSS
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]} { incr open }
  }
}
verdict supplies [expr {$open == 0}] "$open supply pins off their net"

# Scan chains: traced from each scan_in to its scan_out
# Loads on a pin of this name, also behind buffers and inverters that repair put in
proc load_of {net pin} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $pin} { lappend found $inst }
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
# Whether a net reaches a port, directly or through the port's buffers
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port]} { return 1 }
    }
  }
  return 0
}

set chained {}
set lengths {}
set domain_lengths {}
set chain_faults {}
for {set index 0} {$index < 32} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set order {}
  while {[llength [set next [load_of $net SI]]] == 1} {
    set inst [lindex $next 0]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $order] > 100000} { error "scan chain $index loops" }
  }
  set ends_right 0
  foreach gate [load_of $net A] {
    foreach iterm [$gate getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[reaches_port [$iterm getNet] "scan_out\[$index\]"]} { set ends_right 1 }
    }
  }
  set domains [lsort -unique [lmap inst $order { domain $inst }]]
  if {!$ends_right} { lappend chain_faults "$index does not reach scan_out\[$index\]" }
  if {[llength $domains] != 1} { lappend chain_faults "$index crosses {$domains}" }
  if {[llength $order] && [first_stage [lindex $order end]]} { lappend chain_faults "$index ends on a synchronizer first stage" }
  foreach inst $order { lappend chained [$inst getName] }
  lappend lengths [llength $order]
  if {[llength $domains] == 1} { dict lappend domain_lengths $domains [llength $order] }
}
set scan_registers 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_registers }
}
set lengths [lsort -integer $lengths]
verdict chains [expr {![llength $chain_faults]}] "32 chains of [lindex $lengths 0] to [lindex $lengths end] registers [lrange $chain_faults 0 3]"
verdict chain_cover [expr {[llength [lsort -unique $chained]] == $scan_registers && [llength $chained] == $scan_registers}] \
  "[llength $chained] chained of $scan_registers scan registers"
# A chain never crosses a domain, so a small domain gets a short chain. The
# others must stay within 10% of an even split and within one register of
# each other in their domain.
set even [expr {double($scan_registers) / 32}]
set uneven {}
dict for {clock counts} $domain_lengths {
  set counts [lsort -integer $counts]
  if {[lindex $counts end] - [lindex $counts 0] > 1} { lappend uneven $clock }
}
verdict chain_balance [expr {[lindex $lengths 0] > 0 && [lindex $lengths end] <= 1.1 * $even && ![llength $uneven]}] \
  [format "longest %d against an even %.0f, uneven in {%s}" [lindex $lengths end] $even $uneven]

# scan_en: every enable behind a buffer tree of fanout 32 at most
set widest 0
set direct 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {[llength [$net getBTerms]]} { incr direct }
  set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
}
verdict scan_en_tree [expr {$direct == 0 && $widest <= 32}] "$direct enables on the port net, widest leaf $widest"

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
