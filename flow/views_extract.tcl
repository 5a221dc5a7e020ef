# Parasitics and abstract of the routed block

read_db $::env(VIEWS_DB)

# The kit's extraction rules hold one RC corner, so every timing view reads
# the same SPEF.
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)

# Every layer that the block uses, M9 with its supply pins included, is
# blocked over the whole die, so the top reaches the block only at its pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
