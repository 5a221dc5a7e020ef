# Abstract of the routed block

read_db $::env(VIEWS_DB)

# Every layer that the block uses, M9 with its supply pins included, is
# blocked over the whole die, so the top reaches the block only at its pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
