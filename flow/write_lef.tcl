# =============================================================================
# write_lef.tcl : abstract of the routed block
# =============================================================================

read_db $::env(HANDOFF_ODB)

# Every layer that the block uses is blocked over its whole outline, so the
# SoC routes around it and joins it only at the pins and the M9 supply straps.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
