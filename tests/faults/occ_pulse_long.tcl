# deliberate test bug: the lclk OCC opens its gates one cycle longer than the programmed pattern
# The last pulse register's output is ORed with its own value of the cycle before, so each
# run of pulses ends one pulse late. Run with tclsh from the root of a copy.

source [file join [file dirname [info script]] netlist.tcl]
set text [read_netlist]
set last_stage [find_instance $text {DFF\w+} {^u_occ_l\.pulse_shift\[0\]\$}]
set clock [pin_net $text $last_stage CLK]
set window_n [pin_net $text $last_stage QN]

# QN is the inverse of the stage, so the late copy's QN is the stage one cycle late
connect_pin text $last_stage QN occ_fault_now_n
add_cells text {occ_fault_now_n occ_fault_late occ_fault_late_n} [list \
  " DFFHQNx1_ASAP7_75t_R occ_fault_late_reg (.CLK($clock), .D(occ_fault_now_n), .QN(occ_fault_late));" \
  " INVx1_ASAP7_75t_R occ_fault_late_inv (.A(occ_fault_late), .Y(occ_fault_late_n));" \
  " AND2x2_ASAP7_75t_R occ_fault_window (.A(occ_fault_now_n), .B(occ_fault_late_n), .Y($window_n));"]
write_netlist $text
puts "occ_pulse_long: [lindex $last_stage 2] widened on $window_n"
