# Setup repair on the global placement, ahead of legalization

# Repair keeps the logic cones as synthesized, which keeps the equivalence
# proofs against the synthesized netlist short. It cost no slack here.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
