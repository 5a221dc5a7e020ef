# Scan order by clock arrival, after the clock tree
#
# Stitching by location leaves about one shift path in ten with its capturing
# register clocked later than its launching one, and hold repair then adds
# thousands of buffers on SI. Each chain keeps its registers and is put in
# falling order of tclk arrival, leaf by leaf, and by place within a leaf, so
# a shift edge reaches the capturing register first or nearly so.

set block [ord::get_db_block]
set chain_count 32
set ::scan_path_buffers {}

source [file join [file dirname [info script]] scan_trace.tcl]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The register or scan input port behind a net, through the buffers and
# inverter pairs of repair
proc scan_driver {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getBTerms]]} { return port }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "[$net getName] has no driver" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell]} { return $inst }
    if {![regexp {^(BUF|INV)} $cell]} { error "[$net getName] is driven by $cell" }
    lappend ::scan_path_buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  error "[$net getName] is buffered too deep"
}

# Arrivals in shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set moved 0
for {set index 0} {$index < $chain_count} {incr index} {
  # Chain as stitched, traced back from its output gate
  set driver [$block findInst "scan_out_driver_$index"]
  set order {}
  set inst [scan_driver [[$driver findITerm A] getNet]]
  while {$inst ne "port"} {
    set order [linsert $order 0 $inst]
    if {[llength $order] > 100000} { error "scan chain $index loops" }
    set inst [scan_driver [[$inst findITerm SI] getNet]]
  }
  set in_net [[[lindex $order 0] findITerm SI] getNet]

  # Leaves in falling order of arrival
  set leaves {}
  foreach inst $order {
    set arrival [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter {lib_pin_name == CLK}] arrival_max_rise]
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $arrival]
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set sum 0.0
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 1]}]
      lassign [centre [lindex $member 0]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend ranked [list $leaf [expr {$sum / $count}] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]

  # Leaves whose arrivals lie within a step of each other are taken by place,
  # nearest first, which keeps the chain's wires short. A step of 10 ps stays
  # below the margin of a register's clock to QN over its SI hold time.
  set step 10.0
  set bins {}
  set top [lindex $ranked 0 1]
  foreach entry $ranked {
    dict lappend bins [expr {int(($top - [lindex $entry 1]) / $step)}] $entry
  }
  lassign [centre [lindex $order 0]] x y
  set leaf_order {}
  foreach bin [lsort -integer [dict keys $bins]] {
    set left [dict get $bins $bin]
    while {[llength $left]} {
      set best -1
      set best_distance 0
      for {set k 0} {$k < [llength $left]} {incr k} {
        lassign [lrange [lindex $left $k] 2 3] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lappend leaf_order [lindex $left $best 0]
      lassign [lrange [lindex $left $best] 2 3] x y
      set left [lreplace $left $best $best]
    }
  }

  # Registers of a leaf nearest first, from the end of the previous leaf
  set new_order {}
  lassign [centre [lindex $order 0]] x y
  foreach leaf $leaf_order {
    set left [lmap member [dict get $leaves $leaf] { lindex $member 0 }]
    while {[llength $left]} {
      set best -1
      set best_distance 0
      for {set k 0} {$k < [llength $left]} {incr k} {
        lassign [centre [lindex $left $k]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      set inst [lindex $left $best]
      lappend new_order $inst
      lassign [centre $inst] x y
      set left [lreplace $left $best $best]
    }
  }

  # No chain ends on a synchronizer's first stage
  set last [expr {[llength $new_order] - 1}]
  for {set j $last} {$j >= 0 && [first_stage [lindex $new_order $j]]} {incr j -1} {}
  if {$j < 0} { error "scan chain $index holds only synchronizer first stages" }
  if {$j != $last} {
    set keep [lindex $new_order $j]
    set new_order [concat [lreplace $new_order $j $j] [list $keep]]
  }

  # Restitch
  foreach inst $new_order { [$inst findITerm SI] disconnect }
  [[lindex $new_order 0] findITerm SI] connect $in_net
  for {set k 1} {$k < [llength $new_order]} {incr k} {
    [[lindex $new_order $k] findITerm SI] connect [[[lindex $new_order [expr {$k - 1}]] findITerm QN] getNet]
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect [[[lindex $new_order end] findITerm QN] getNet]
  lassign [centre [lindex $new_order end]] x y
  foreach inst [list $driver [$block findInst "scan_out_buffer_$index"]] {
    $inst setLocation $x $y
  }
  incr moved [llength $new_order]
  puts [format "scan chain %2d  %5d registers on %3d leaves" $index [llength $new_order] [dict size $leaves]]
}

# Buffers that served only the old order
set dropped 0
set left [lsort -unique $::scan_path_buffers]
for {set pass 0} {$pass < 8} {incr pass} {
  set kept {}
  foreach inst $left {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr dropped
    } else {
      lappend kept $inst
    }
  }
  set left $kept
}
puts "scan path buffers removed: $dropped"

unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
puts "scan order by clock arrival: $moved registers"
