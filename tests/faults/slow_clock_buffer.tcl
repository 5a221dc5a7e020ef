# deliberate test bug: the lclk leaf buffer with the most registers becomes a hold buffer
# It rewrites build/final/sra.def. Run it with openroad from the root of a copy.

set def build/final/sra.def
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} { set platform $::env(FLOW_HOME)/platforms/asap7 }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $def
set block [ord::get_db_block]

# Buffers of the lclk core tree, each with the register clock pins on its output
set root [$block findInst u_occ_l.u_core_mux.u_ao22]
if {$root eq "NULL"} { error "no lclk core mux" }
set widest ""
set widest_count 0
set pending [list [[$root findITerm Y] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^BUF} $cell]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[regexp {^(DFF|SDF)} $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers > $widest_count} {
    set widest_count $registers
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set widest [$iterm getInst] }
    }
  }
}
if {$widest eq ""} { error "no buffer drives an lclk register" }
set name [$widest getName]
set old [[$widest getMaster] getName]
if {![regexp {^BUF\w+_ASAP7_75t_(\w+)$} $old -> vt]} { error "$name is a $old" }
set new HB1xp67_ASAP7_75t_$vt

# One line of the DEF changes
set file [open $def]
set text [read $file]
close $file
set pattern "- $name $old "
set at [string first $pattern $text]
if {$at < 0} { error "no component line for $name" }
set text [string replace $text $at [expr {$at + [string length $pattern] - 1}] "- $name $new "]
set file [open $def.fault w]
puts -nonewline $file $text
close $file
file rename -force $def.fault $def
puts "slow_clock_buffer: $name ($old) drives $widest_count lclk registers, now a $new"
