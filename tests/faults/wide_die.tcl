# deliberate test bug: the die is 10% wider than the outline, with the core and rows unchanged
# It rewrites build/final/sra.def. Run it with tclsh from the root of a copy.

set def build/final/sra.def
set file [open $def]
set text [read $file]
close $file
if {![regexp -line {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;$} $text line left bottom right top]} {
  error "no rectangular DIEAREA in $def"
}
set wider [expr {$left + round(1.1 * ($right - $left))}]
set text [string map [list $line "DIEAREA ( $left $bottom ) ( $wider $top ) ;"] $text]
set file [open $def.fault w]
puts -nonewline $file $text
close $file
file rename -force $def.fault $def
puts "wide_die: die right edge moved from $right to $wider"
