# Before the clock tree: derates, clock cells of the OCCs, wire values, SRAM clock pins

source $::env(PROJECT)/constraints/derate.sdc

set block [ord::get_db_block]

# Port buffers of lclk and eclk
# The pin's driver sees only the buffer, which drives the trunk to the OCC
# across the band. It counts among the SLVT clock cells above the muxes.
set core [$block getCoreArea]
foreach clock {lclk eclk} {
  set port [$block findBTerm $clock]
  set net [$port getNet]
  set trunk [odb::dbNet_create $block "${clock}_trunk"]
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $trunk
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] "${clock}_port_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $trunk
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells "${clock}_port_buffer"]
  puts [format "%s port buffer at (%.1f, %.1f) um" $clock [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Clock cells from the pins to the branch muxes in SLVT
# The insertion cap leaves about 90 ps above the branch muxes, which the RVT
# gate and AO22 that the wrappers name do not meet. They keep their size and
# are held from the tree builder and the repairs.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(u_occ_[le]\.u_(on|core|tclk)_gate\.u_icg|u_occ_[le]\.u_(on|core)_mux\.u_ao22|u_rclk_mux\.u_ao22)$} $name]} continue
  set slvt [regsub {_ASAP7_75t_[RL]$} [[$inst getMaster] getName] _ASAP7_75t_SL]
  set master [[ord::get_db] findMaster $slvt]
  if {$master eq "NULL"} { error "no master $slvt for $name" }
  $inst swapMaster $master
  set_dont_touch [get_cells $name]
  incr swapped
}
if {$swapped != 11} { error "found $swapped of the 11 OCC and rclk mux clock cells" }
puts "clock cells in SLVT: $swapped"

# Clock wires at M5's resistance, where the upper levels of the tree are routed
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers that capture their outputs. Each SRAM clock pin is
# taken off the tree here, and gets a buffer beside the leaf of its nearest
# ungated register on the same clock once the tree is built.
set ::sram_clock_leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL"} { error "[$inst getName] has no clk pin" }
  set net [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] ok pin_x pin_y
  set nearest ""
  set best 1e18
  foreach term [$net getITerms] {
    set sink [$term getInst]
    if {[[$term getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[$sink getMaster] getName]]} continue
    lassign [$sink getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest [$sink getName]
    }
  }
  if {$nearest eq ""} { error "no ungated register shares the clock of [$inst getName]" }
  lappend ::sram_clock_leaves [$inst getName] $nearest
  $clock_pin disconnect
  puts [format "%s clock pin off the tree, to join %s (%.1f um away)" [$inst getName] $nearest [ord::dbu_to_microns $best]]
}
