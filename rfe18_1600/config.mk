# =============================================================================
# config.mk : layout settings of rfe18_1600, release 2.2
# =============================================================================

# The speed grade reads the settings of release 2.1 with its own 0.625 ns
# constraints, as the trial has them, and changes the flip-flops' Vt.
include $(dir $(DESIGN_CONFIG))trial_config.mk

# =============================================================================
# Flip-flops
# =============================================================================

# The scan flip-flops of the failing units are LVT. Synthesis gives most of
# them RVT, whose clock-to-output took about 108 ps of release 2.1's worst row
# path at SS, and an LVT cell counts nothing against the SLVT share.
export RFE_FLOP_VT       = L
export RFE_FLOP_VT_UNITS = u_capture u_interp u_timing u_eq u_servo
