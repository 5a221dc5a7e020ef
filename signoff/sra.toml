include = "signoff/sra.limits.toml"
design = "design.json"

# The build folder, so that a second layout can be judged beside the main one
[vars]
build = "build"

# The run whose activity gives power (-D power_run=test=idle for the idle figure)
power_run = "test=workload"

[files]
synth = "$build/flow/synth/sra.v"
def = "$build/final/sra.def"
gds = "$build/final/sra.gds"

[power]
workload = "$power_run"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Ports that the specification gives no budget: scan and test ports, and every
# port in shift, where the tester drives and strobes them on tclk
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan is swapped in after the floorplan and stitched by location after the
# first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every register outside the OCCs for its scan twin and stitches 32 chains by location; with scan_en low each register loads D, and the scan outputs, tied low in the RTL, are driven by gates that scan_en holds low"

[[allow]]
what = "unread_input"
names = ["rx_tkeep"]
reason = "the payload length comes from the header's Length field, so the byte enables of the receive stream are not read"

# Clock-domain crossings

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["lrst_n", "erst_n", "rrst_n"]
reason = "each reset port is sampled by the two plain flops of its own domain's rst_sync, whose output every other register of the domain takes as a synchronous reset"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["lrst_n", "erst_n", "rrst_n"]
reason = "in test mode each rst_sync is bypassed by its port, and the tester changes the resets only while the clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_dn_cdc.rd_gray", "u_dn_cdc.wr_gray", "u_up_cdc.rd_gray", "u_up_cdc.wr_gray"]
reason = "Gray-coded FIFO pointers, one sync_bit of three stages per bit (g_rd_gray_sync and g_wr_gray_sync in dn_cdc and up_cdc)"

[[crossing]]
scheme = "synchroniser"
from = ["u_dn_cdc.rd_ack", "u_dn_cdc.rd_fresh", "u_dn_cdc.wr_req", "u_up_cdc.rd_ack", "u_up_cdc.rd_fresh", "u_up_cdc.wr_req"]
reason = "level handshakes of the FIFO flush after a reset of either side, through u_rd_ack_sync, u_rd_fresh_sync and u_wr_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_dn_cdc.grant_req", "u_dn_cdc.grant_ack"]
reason = "request and acknowledge levels of the completion grant handshake, through u_grant_req_sync and u_grant_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_lrst_sync.stage", "u_erst_sync.stage"]
reason = "each domain's view of the other's reset, through u_l_rst_seen_e and u_e_rst_seen_l on the always-on branches"

[[crossing]]
scheme = "synchroniser"
from = ["u_dn_link.flag_toggle"]
reason = "toggle of the lclk reset flag that dn_link took from dn_cdc, through the two stages of u_flag_toggle_sync into dispatch"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.l_req_r", "u_ring_node.l_ack_l", "u_ring_node.e_req_r", "u_ring_node.e_ack_e", "u_ring_node.event_req_l", "u_ring_node.event_ack_r"]
reason = "request and acknowledge levels of the ring node's register access and event handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_dn_cdc.words"]
to = ["u_dn_cdc.dn_rd_*"]
reason = "FIFO words, written on the lclk edge that moves the write pointer, which reaches the eclk output register only through a three-stage synchronizer, so three eclk edges pass before the word is loaded, and held until the read pointer passes them"

[[crossing]]
scheme = "qualified"
from = ["u_up_cdc.words"]
to = ["u_up_cdc.up_rd_*"]
reason = "FIFO words, written on the eclk edge that moves the write pointer, which reaches the lclk output register only through a three-stage synchronizer, so three lclk edges pass before the word is loaded, and held until the read pointer passes them"

[[crossing]]
scheme = "qualified"
from = ["u_dn_cdc.grant_cplh_held", "u_dn_cdc.grant_cpld_held"]
to = ["u_dn_cdc.emu_dn_cplh_limit", "u_dn_cdc.emu_dn_cpld_limit"]
reason = "grant counts held from the request until the synchronized acknowledge returns, loaded when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_up_cdc.taken_cplh", "u_up_cdc.taken_cpld"]
to = ["u_up_cdc.known_*", "u_up_cdc.lost_*"]
reason = "eclk totals of the covered emulator requests, which change only while the write side runs and are loaded into lclk only when the read side opens, after the synchronized fall of wr_req; the write side cannot run again before the synchronized fall of rd_ack"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_address", "u_ring_node.req_data", "u_ring_node.req_write", "u_ring_node.l_rdata", "u_ring_node.e_rdata", "u_ring_node.event_entry_l"]
reason = "ring request and response fields, held from the request level until the synchronized acknowledge returns and loaded when the synchronized request arrives"

[[crossing]]
scheme = "static"
modes = ["capture"]
from = ["u_occ_l.ctrl_enable", "u_occ_l.ctrl_pattern", "u_occ_e.ctrl_enable", "u_occ_e.ctrl_pattern"]
reason = "the OCC control registers run on tclk and change only in shift, and the pattern is loaded into the pulse logic two edges after the synchronized fall of scan_en"

# Hand-off views, copied from build/views by make views-update
[[rebuilt]]
committed = "views/sra.lef"
built = "$build/views/sra.lef"

[[rebuilt]]
committed = "views/sra_*.lib"
built = "$build/views/sra_*.lib"

[[rebuilt]]
committed = "views/sra_*.sdc"
built = "$build/views/sra_*.sdc"

# Faults of the project's own checks. Each plants a defect in the copy and runs the
# check with the netlist that make signoff gives it. The layout's faults run with
# --release. The copy has no extracted parasitics, so clock-check estimates the wires
# as after the tree.
[[fault]]
name = "slow_clock_buffer"
build = "openroad -no_init -threads 1 -exit tests/faults/slow_clock_buffer.tcl"
command = "make clock-check"
says = "FAIL lclk_insertion_ps"
needs = ["build/final/sra.def"]
release = true

[[fault]]
name = "slvt_registers"
build = "tclsh tests/faults/slvt_registers.tcl"
command = "make slvt-check"
says = "FAIL slvt_share_pct"
needs = ["build/final/sra.def"]
release = true

[[fault]]
name = "wide_die"
build = "tclsh tests/faults/wide_die.tcl"
command = "make util-check"
says = "FAIL outline_ratio"
needs = ["build/final/sra.def"]
release = true

[[fault]]
name = "core_gate_open"
build = "tclsh tests/faults/core_gate_open.tcl"
command = "make idle-power"
says = "FAIL idle_power_pct"
needs = ["build/final/sra.def", "build/final/sra.gds", "build/flow/synth/sra.v"]
release = true

[[fault]]
name = "occ_pulse_long"
build = "tclsh tests/faults/occ_pulse_long.tcl"
command = "make occ-netlist-sim OCC_NETLIST=build/final/sra.v"
says = "pulsed on edges"
needs = ["build/final/sra.v"]
release = true

[[fault]]
name = "scan_link_cut"
build = "tclsh tests/faults/scan_link_cut.tcl"
command = "make scan-sim SCAN_NETLIST=build/final/sra.v"
says = "0 next stages after"
needs = ["build/final/sra.v"]
release = true

[[fault]]
name = "scan_enable_cut"
build = "tclsh tests/faults/scan_enable_cut.tcl"
command = "make scan-sim SCAN_NETLIST=build/final/sra.v"
says = "registers wrong in"
needs = ["build/final/sra.v"]
release = true

[[fault]]
name = "tx_tlast_no_reset"
patch = "tests/faults/tx_tlast_no_reset.patch"
command = "make four-state"
says = "tx_tlast unknown in"

[[fault]]
name = "tx_tlast_hold"
build = "tclsh tests/faults/tx_tlast_hold.tcl"
command = "make four-state-netlist FOUR_STATE_NETLIST=build/final/sra.v"
says = "tx_tlast unknown in"
needs = ["build/final/sra.v"]
release = true

[[fault]]
name = "macro_turned"
patch = "tests/faults/macro_turned.patch"
command = "make place-check FLOW_THREADS=4"
says = "FAIL macro/u_ds0"
release = true

[[fault]]
name = "enable_leaves_merged"
build = "tclsh tests/faults/enable_leaves_merged.tcl"
command = "make route-check FLOW_THREADS=4"
says = "FAIL scan_en_tree"
needs = ["build/final/sra.def", "build/flow/synth/cells.txt"]
release = true

[[fault]]
name = "placed_scan_cut"
patch = "tests/faults/placed_scan_cut.patch"
command = "make place-check FLOW_THREADS=4"
says = "FAIL chains"
release = true
