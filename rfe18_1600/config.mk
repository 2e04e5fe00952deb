# =============================================================================
# config.mk : layout settings of rfe18_1600, release 2.2
# =============================================================================

# The speed grade reads the settings of release 2.1 with its own 0.625 ns
# constraints, as the trial has them, and changes the flip-flops' Vt.
include $(dir $(DESIGN_CONFIG))trial_config.mk

# Layout constraints, which add the synchronizer's bound to the trial's
export SDC_FILE     = $(PROJECT_DIR)/constraints/rfe18_1600/rfe_layout.sdc
export RFE_SDC_FILE = $(SDC_FILE)

# =============================================================================
# Flip-flops
# =============================================================================

# The scan flip-flops of the failing units are LVT. Synthesis gives most of
# them RVT, whose clock-to-output took about 108 ps of release 2.1's worst row
# path at SS, and an LVT cell counts nothing against the SLVT share. The core
# reset synchronizer's are LVT too, for its resolution time.
export RFE_FLOP_VT       = L
export RFE_FLOP_VT_UNITS = u_capture u_interp u_timing u_eq u_servo u_core_reset

# =============================================================================
# Pins
# =============================================================================

# Release 2.1's pins, read from its committed abstract
export RFE_PIN_LEF = $(PROJECT_DIR)/views/rfe18_power/rfe.lef

# =============================================================================
# Clock tree
# =============================================================================

# The AFE input registers regain their release 2.1 offset from the mean
# arrival behind one buffer a leaf net, and the gates of tap macros 3 and 4,
# which the tree reaches too early, behind one buffer each.
export RFE_POST_TREE_TCL     = $(PROJECT_DIR)/rfe18_1600/port_skew.tcl
export RFE_AFE_SKEW_BUFFER   = BUFx2_ASAP7_75t_L
export RFE_MACRO_SKEW_GATES  = u_context.gen_tap[3].u_sram.u_clock_gate.u_cell \
                               u_context.gen_tap[4].u_sram.u_clock_gate.u_cell
export RFE_MACRO_SKEW_BUFFER = BUFx2_ASAP7_75t_L

# =============================================================================
# SLVT allowance
# =============================================================================

# The last repair swaps a unit's SLVT cells over its allowance of datasheet
# section 9.7 to LVT, where the slack through each keeps 10 ps.
export RFE_VT_ALLOWANCE   = $(PROJECT_DIR)/rfe18_1600/vt_allowance.toml
export RFE_VT_UNITS       = $(PROJECT_DIR)/scripts/vt_units.py
export RFE_VT_SWAP_MARGIN = 10
