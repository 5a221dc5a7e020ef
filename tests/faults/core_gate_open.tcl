# deliberate test bug: the test enable of the lclk core clock gate moves to a tie-high net, so the gate never closes
# The wires stay as routed, and only the connection changes. Run with tclsh from the root of a copy.

set def build/final/sra.def
set gate_pin "( u_occ_l.u_core_gate.u_icg SE )"
set file [open $def]
set text [read $file]
close $file

# Off its tie-low net
set at [string first " $gate_pin" $text]
if {$at < 0} { error "no $gate_pin in $def" }
set text [string replace $text $at [expr {$at + [string length $gate_pin]}] ""]

# Onto the net of the first tie-high cell
if {![regexp -line {^\s*- (\S+) TIEHIx1_ASAP7_75t_\w+ } $text -> tie]} { error "no tie-high cell in $def" }
set tie_pin "( $tie H )"
set at [string first $tie_pin $text [string first "\nNETS " $text]]
if {$at < 0} { error "no net on $tie_pin" }
incr at [string length $tie_pin]
set text "[string range $text 0 [expr {$at - 1}]] $gate_pin[string range $text $at end]"

set file [open $def.fault w]
puts -nonewline $file $text
close $file
file rename -force $def.fault $def
puts "core_gate_open: u_occ_l.u_core_gate.u_icg SE now on the net of $tie"
