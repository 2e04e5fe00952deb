# =============================================================================
# trial_config.mk : release 2.1's layout settings at 0.625 ns
# =============================================================================

# The trial lays out release 2.1's netlist with release 2.1's settings
# against the speed grade's constraints, and release 2.2 starts from here.
include $(dir $(DESIGN_CONFIG))../rfe18_power/config.mk

export SDC_FILE     = $(PROJECT_DIR)/constraints/rfe18_1600/rfe_flow.sdc
export RFE_SDC_FILE = $(SDC_FILE)
