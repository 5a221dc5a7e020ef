# deliberate test bug: the first scan register of the netlist has its scan enable tied low
# The chain still traces, but in shift this register loads its functional input.
# Run with tclsh from the root of a copy.

source [file join [file dirname [info script]] netlist.tcl]
set text [read_netlist]
set register [find_instance $text {SDF\w+} {.}]
set ground [tie_low_net $text]
set enable [pin_net $text $register SE]
connect_pin text $register SE $ground
write_netlist $text
puts "scan_enable_cut: [lindex $register 2] SE moved from $enable to $ground"
