# Scan chains by location, after the first global placement

set ::scan_block [ord::get_db_block]
set db [ord::get_db]
set chain_count 32

source [file join [file dirname [info script]] scan_trace.tcl]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers by domain
set registers {}
foreach inst [$::scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [domain $inst]
  lassign [centre $inst] x y
  dict lappend registers $clock [list $inst $x $y]
}

# Chains per domain, each new one to the domain with the longest chains
set chains_of {}
dict for {clock members} $registers { dict set chains_of $clock 1 }
for {set n [dict size $chains_of]} {$n < $chain_count} {incr n} {
  set longest ""
  dict for {clock members} $registers {
    set length [expr {double([llength $members]) / [dict get $chains_of $clock]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# Each chain takes a vertical stripe of its domain, up its west half and down
# its east half, so both ends lie near the south edge
set chains {}
dict for {clock members} $registers {
  set members [lsort -integer -index 1 $members]
  set count [llength $members]
  set stripes [dict get $chains_of $clock]
  for {set k 0} {$k < $stripes} {incr k} {
    set stripe [lrange $members [expr {$k * $count / $stripes}] [expr {($k + 1) * $count / $stripes - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set order [lmap entry [concat $up $down] { lindex $entry 0 }]

    # No chain ends on a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    for {set j $last} {$j >= 0 && [first_stage [lindex $order $j]]} {incr j -1} {}
    if {$j < 0} { error "chain of $clock holds only synchronizer first stages" }
    if {$j != $last} {
      set tail [lindex $order $last]
      lset order $last [lindex $order $j]
      lset order $j $tail
    }
    lappend chains [list [lindex [centre [lindex $order 0]] 0] $clock $order]
  }
}
set chains [lsort -integer -index 0 $chains]

proc port_net {name} {
  set bterm [$::scan_block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} { $pin connect [odb::dbNet_create $::scan_block "[$inst getName]_scan"] }
  return [$pin getNet]
}

# Removes a net that nothing reads, with the cells that only drove it
proc drop_unread {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set inputs {}; break }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { drop_unread $input }
  }
}

# Stitching
set ::scan_buffers {}
set buffer [$db findMaster BUFx4_ASAP7_75t_R]
set scan_gate [$db findMaster AND2x2_ASAP7_75t_R]

# The scan output gates share one buffer of scan_en, which stays under case
# analysis in every mode and so gets no buffers from repair. New nets never
# take the name of a new cell, which a netlist reader refuses.
set gate_enable [odb::dbNet_create $::scan_block scan_out_enable_net]
set enable_driver [odb::dbInst_create $::scan_block $buffer scan_out_enable]
[$enable_driver findITerm A] connect [port_net scan_en]
[$enable_driver findITerm Y] connect $gate_enable
set core [$::scan_block getCoreArea]
$enable_driver setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [$core yMin]
$enable_driver setPlacementStatus PLACED
lappend ::scan_buffers $enable_driver

# Each port gate drives its scan output through a buffer of its own, as
# every switching port has one
proc port_buffer {driver port_net index x y} {
  set gated [odb::dbNet_create $::scan_block "scan_out_gated_$index"]
  [$driver findITerm Y] connect $gated
  set buffer [odb::dbInst_create $::scan_block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $port_net
  foreach inst [list $driver $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::scan_buffers $inst
  }
}

set index 0
set enables {}
foreach chain $chains {
  lassign $chain x clock order
  [[lindex $order 0] findITerm SI] connect [port_net "scan_in\[$index\]"]
  for {set k 1} {$k < [llength $order]} {incr k} {
    [[lindex $order $k] findITerm SI] connect [output_net [lindex $order [expr {$k - 1}]]]
  }

  # The port's tie gives way to a gate from the last register. scan_en holds
  # the port low outside shift, so at-speed clocks never reach it and the
  # board sees no chain activity.
  set out [$::scan_block findBTerm "scan_out\[$index\]"]
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    drop_unread $old
  }
  set net [odb::dbNet_create $::scan_block "scan_out\[$index\]"]
  $out connect $net
  set driver [odb::dbInst_create $::scan_block $scan_gate "scan_out_driver_$index"]
  [$driver findITerm A] connect [output_net [lindex $order end]]
  [$driver findITerm B] connect $gate_enable
  lassign [centre [lindex $order end]] x y
  port_buffer $driver $net $index $x $y

  foreach inst $order { lappend enables [$inst findITerm SE] }
  puts [format "scan chain %2d  %s  %5d registers" $index $clock [llength $order]]
  incr index
}

# The OCC control chain keeps its own register order and gets the same port gate
set out [$::scan_block findBTerm "scan_out\[$chain_count\]"]
set occ_net [$out getNet]
foreach iterm [$occ_net getITerms] {
  if {[$iterm isOutputSignal]} { lassign [centre [$iterm getInst]] x y }
}
$out disconnect
$occ_net rename occ_scan_out
set net [odb::dbNet_create $::scan_block "scan_out\[$chain_count\]"]
$out connect $net
set driver [odb::dbInst_create $::scan_block $scan_gate "scan_out_driver_$chain_count"]
[$driver findITerm A] connect $occ_net
[$driver findITerm B] connect $gate_enable
port_buffer $driver $net $chain_count $x $y

# scan_en tree
# Leaves of 24 enables in chain order, so each leaf serves nearby registers,
# and trunks of 16 leaves from the port.
proc tree_level {loads size prefix master} {
  set drivers {}
  for {set k 0} {$k * $size < [llength $loads]} {incr k} {
    set group [lrange $loads [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    set net [odb::dbNet_create $::scan_block "${prefix}_net_$k"]
    set inst [odb::dbInst_create $::scan_block $master "${prefix}_$k"]
    [$inst findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
    lappend ::scan_buffers $inst
    lappend drivers [$inst findITerm A]
  }
  return $drivers
}

# Clock gates that synthesis inferred must be open in shift, or their registers
# see no tclk. Their test pins join the tree in place of the ties, sorted by
# place so that each leaf serves nearby gates. The OCC's own gates keep theirs.
set gate_pins {}
set ties {}
foreach inst [$::scan_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_occ_* [$inst getName]]} continue
  set pin [$inst findITerm SE]
  if {[$pin getNet] ne "NULL"} {
    set tie [[$pin getNet] getFirstOutput]
    if {$tie ne "NULL"} { lappend ties [$tie getInst] }
  }
  lassign [centre $inst] x y
  lappend gate_pins [list $y $x $pin]
}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $gate_pins]] {
  lappend enables [lindex $entry 2]
}
puts "clock gate test pins on scan_en: [llength $gate_pins]"

set leaves [tree_level $enables 24 scan_en_leaf $buffer]

# Ties left without a load
foreach tie [lsort -unique $ties] {
  set loads 0
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [llength [[$iterm getNet] getITerms]]
    }
  }
  if {$loads <= 1} {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet]; $iterm disconnect; odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $tie
  }
}
set trunks [tree_level $leaves 16 scan_en_trunk [$db findMaster BUFx8_ASAP7_75t_R]]
foreach iterm $trunks { $iterm connect [port_net scan_en] }

global_connect

# Timing-driven placement removes buffers that are not held
foreach inst $::scan_buffers { $inst setDoNotTouch 1 }
puts "scan_en tree: [llength $trunks] trunks, [llength $leaves] leaves"
