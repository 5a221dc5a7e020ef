# Port groups by edge and interface

set west_inputs [get_ports {rx_tdata* rx_tkeep* rx_tuser rx_tlast rx_tvalid tx_tready tx_np_credit}]
set west_outputs [get_ports {rx_tready tx_tdata* tx_tkeep* tx_tlast tx_tvalid fc_ph_inc* fc_pd_inc* fc_nph_inc* fc_npd_inc*}]

set east_inputs [get_ports {emu_dn_tready emu_up_tdata* emu_up_tkeep* emu_up_tuser* emu_up_tlast emu_up_tvalid}]
set east_outputs [get_ports {emu_dn_tdata* emu_dn_tkeep* emu_dn_tuser* emu_dn_tlast emu_dn_tvalid emu_dn_ack* emu_dn_cplh_limit* emu_dn_cpld_limit* emu_up_tready}]

set ring_inputs [get_ports {ring_node_id* ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]

set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
