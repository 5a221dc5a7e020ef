# deliberate test bug: the tx_tlast register of the netlist only holds its value, so reset never reaches it
# Run with tclsh from the root of a copy.

source [file join [file dirname [info script]] netlist.tcl]
set text [read_netlist]
set register [find_instance $text {S?DF\w+} {^u_tx_out\.tx_tlast\$}]
set output_n [pin_net $text $register QN]
connect_pin text $register D four_state_fault_hold
add_cells text {four_state_fault_hold} [list \
  " INVx1_ASAP7_75t_R four_state_fault_inv (.A($output_n), .Y(four_state_fault_hold));"]
write_netlist $text
puts "tx_tlast_hold: [lindex $register 2] D now holds its own output"
