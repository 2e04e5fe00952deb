# =============================================================================
# write_spef.tcl : parasitics of the routed block
# =============================================================================

read_db $::env(HANDOFF_ODB)

define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_OUT)
