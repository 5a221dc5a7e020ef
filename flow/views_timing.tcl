# Timing model of the routed block at one corner

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

# The port budgets count from the built tree, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name sra_$::env(VIEWS_CORNER) -cell_name sra $::env(VIEWS_LIB)
