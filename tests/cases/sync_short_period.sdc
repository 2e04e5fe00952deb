# =============================================================================
# sync_short_period.sdc : rfe18_1600's constraints at a 300 ps core period
# =============================================================================

source constraints/rfe18_1600/rfe_func.sdc

# At 300 ps no clk_core synchronizer keeps 250 ps of resolution time.
create_clock -name clk_core -period 300.0 [get_ports clk_core]
