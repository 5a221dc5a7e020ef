# deliberate test bug: every RVT register of the layout is swapped for its SLVT twin
# It rewrites build/final/sra.def. Run it with tclsh from the root of a copy.

set def build/final/sra.def
set input [open $def]
set output [open $def.fault w]
set section ""
set swapped 0
while {[gets $input line] >= 0} {
  if {[regexp {^(COMPONENTS|END COMPONENTS)} $line -> section]} {}
  if {$section eq "COMPONENTS" && [regexp {^(\s*- \S+ (?:DFF|SDF)\w+_ASAP7_75t_)R( .*)$} $line -> head tail]} {
    set line ${head}SL$tail
    incr swapped
  }
  puts $output $line
}
close $input
close $output
if {$swapped == 0} { error "no RVT register in $def" }
file rename -force $def.fault $def
puts "slvt_registers: $swapped registers swapped to SLVT"
