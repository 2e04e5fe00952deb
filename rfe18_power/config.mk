# =============================================================================
# config.mk : layout settings of rfe18 release 2.1
# =============================================================================

# Release 2.1 reads the settings of rfe18 and changes only the clock tree,
# whose macro branches now end in the macros' clock gates.
include $(dir $(DESIGN_CONFIG))../rfe18/config.mk

# =============================================================================
# Clock tree
# =============================================================================

export PRE_CTS_TCL  = $(PROJECT_DIR)/rfe18_power/cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/rfe18_power/post_cts.tcl

# Thirteen macro clock pins, each behind its own gate
export RFE_CLOCK_MACRO_PINS = 13

# The gate adds about one buffer's delay to the branch, so the feed is taken
# one trunk level higher than in release 2.0. A gated branch toggles only on
# an access, so its pin buffer is LVT.
export RFE_CLOCK_MACRO_LEVELS = 4
export RFE_CLOCK_MACRO_BUFFER = BUFx8_ASAP7_75t_L

# Release 2.1's pins, read from its committed abstract
export RFE_PIN_LEF = $(PROJECT_DIR)/views/rfe18_power/rfe.lef
