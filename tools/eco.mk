# =============================================================================
# eco.mk : tool commands of the release 1.1 ECO
# =============================================================================

# Synthesis of the patched RTL, the netlist that equivalence compares with
SYNTH_ECO_CMD = $(SYNTH_TOOL) tools/synth_eco.tcl
