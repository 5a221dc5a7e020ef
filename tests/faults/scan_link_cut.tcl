# deliberate test bug: the first scan register of the netlist takes its scan input from a tie-low cell
# Run with tclsh from the root of a copy.

source [file join [file dirname [info script]] netlist.tcl]
set text [read_netlist]
set register [find_instance $text {SDF\w+} {.}]
set ground [tie_low_net $text]
set link [pin_net $text $register SI]
connect_pin text $register SI $ground
write_netlist $text
puts "scan_link_cut: [lindex $register 2] SI moved from $link to $ground"
