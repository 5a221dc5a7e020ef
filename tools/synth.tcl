# Synthesis of sra at the slow corner
# Words: output folder, then the RTL files (package first).

set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(THREADS)

# Standard cells, RVT and LVT first, SLVT where timing needs it
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}

# Macros last, since the first file sets the units
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# The layout's barred cells, scan flops (swapped in after the floorplan),
# DFFHQx4, which has no scan twin, and FAx1, the only full adder, whose single
# weak drive took 300 ps a stage once placed and cannot be sized up
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* FAx1_*}

# Registers as written, for the register-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top sra {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Clock gates for registers of 32 bits or more that share an enable; narrower
# ones keep their multiplexers, so the tree stays shallow
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 32

synthesize -stages $out/stages
report_results
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/sra.v
