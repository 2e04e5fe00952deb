# =============================================================================
# config.mk : layout settings of the 18-tap derivative rfe18
# =============================================================================

# The derivative reads the settings of release 1.x and changes only what its
# outline needs. Every hook script is the released one unless named here.
include $(dir $(DESIGN_CONFIG))../flow/config.mk

# Outline derived from the first synthesis at 18 taps (44,594 cells) and
# frozen with the RTL
export RFE_CORE_WIDTH  = 189.108
export RFE_CORE_HEIGHT = 118.260

# rfe18 release 2.0's pins, read from its committed abstract
export RFE_PIN_LEF = $(PROJECT_DIR)/views/rfe18/rfe.lef
