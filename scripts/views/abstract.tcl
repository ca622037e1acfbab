# ====================================================================
# abstract.tcl : LEF abstract of the routed block
# ====================================================================

read_db $::env(VIEW_ODB)

# Every layer in use is blocked over the whole die, so that the chip
# routes over the block on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
