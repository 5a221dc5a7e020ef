# Setup repair on the global placement, ahead of legalization

estimate_parasitics -placement
repair_timing -setup
