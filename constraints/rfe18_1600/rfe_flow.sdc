# =============================================================================
# rfe18_1600/rfe_flow.sdc : layout constraints of rfe18_1600, scan enable free
# =============================================================================

source constraints/rfe18_1600/rfe_func.sdc

# Layout repairs shift paths for hold too, so scan_en is left free here and
# is held by case analysis only in the sign-off modes.
unset_case_analysis [get_ports scan_en]
