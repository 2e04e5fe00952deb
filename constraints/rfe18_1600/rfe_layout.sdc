# =============================================================================
# rfe18_1600/rfe_layout.sdc : layout constraints of rfe18_1600 after synthesis
# =============================================================================

source constraints/rfe18_1600/rfe_flow.sdc

# The core reset synchronizer must keep 250 ps of resolution time at
# 0.625 ns, which the period alone does not ask of the layout: its second
# stage takes the first stage through the OR with the flag sample, and
# placement spread the three cells over 80 um. For the layout only, the
# stage-to-stage path is held to 300 ps, so repair keeps it short. Sign-off's
# constraints carry no such bound, and the resolution check measures it.
set_max_delay 300.0 -from [get_pins {u_core_reset.u_sync.first_stage$_DFF_P_/CLK}] \
                    -to   [get_pins {u_core_reset.u_sync.q$_DFF_P_/D}]
