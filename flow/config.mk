# =============================================================================
# config.mk : layout settings of rfe for the flow
# =============================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR    := $(PROJECT_DIR)/flow

export DESIGN_NAME     = rfe
export DESIGN_NICKNAME = rfe
export PLATFORM        = asap7

# =============================================================================
# Netlist, constraints and libraries
# =============================================================================

RFE_NETLIST ?= $(PROJECT_DIR)/build/rfe/synth.v
export SYNTH_NETLIST_FILES = $(RFE_NETLIST)
export SDC_FILE            = $(PROJECT_DIR)/constraints/rfe_flow.sdc

# The flow unsets SDC_FILE before the clock tree hook, which reads it again.
export RFE_SDC_FILE = $(SDC_FILE)

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

RFE_MACROS = fakeram_256x64 fakeregfile_128x64

export ADDITIONAL_LEFS = $(foreach macro,$(RFE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(RFE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# DFFHQx4 has no scan twin, so repair may not bring it back. The platform sets
# this list after this file is read, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DHL* DLL* DFFASRHQN*

# =============================================================================
# Floorplan
# =============================================================================

# The floorplan hook works out the outline from the netlist at the target
# utilization and aspect.
export RFE_UTILIZATION  = 63
export RFE_ASPECT       = 1.6
export RFE_HOLD_BUFFERS = 2000
export RFE_CORE_MARGIN  = 1.08

# Outline frozen at RTL freeze (run 005); empty to derive it again
export RFE_CORE_WIDTH   = 196.938
export RFE_CORE_HEIGHT  = 123.120

# Synthesis hands over its buffer trees for placement to rebuild, so they
# are removed here rather than sized on a netlist that has no placement.
export REMOVE_ABC_BUFFERS = 1

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# =============================================================================
# Placement
# =============================================================================

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/place_rows.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/place_keep_pins.tcl
# Release 1.1's pins, read from its committed abstract
export RFE_PIN_LEF                   = $(PROJECT_DIR)/views/rfe.lef
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/place_post.tcl
export PRE_RESIZE_TCL                = $(FLOW_DIR)/spares.tcl
export POST_RESIZE_TCL               = $(FLOW_DIR)/place_repair.tcl

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The tap-group fences leave these margins, in um: above the south macros,
# along the north edge for the servo, and on the pin side of north macros.
export RFE_ROW_SOUTH_CHANNEL = 8.0
export RFE_ROW_NORTH_STRIP   = 10.0
export RFE_ROW_PIN_CHANNEL   = 6.0

# =============================================================================
# Clock tree and repair
# =============================================================================

export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100

# Buffers only, so that every level keeps the pin's polarity: SLVT on the
# trunk, where the derates act on the depth, and LVT at the leaves, which are
# three in four of the tree's cells and most of its power. The root cell is
# left to the builder: named, it also heads every branch behind a clock gate,
# and 167 such BUFx24 took most of the tree's power.
CLOCK_BUFFERS = BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24

export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -buf_list {$(foreach cell,$(CLOCK_BUFFERS),$(cell)_ASAP7_75t_SL)} \
                  -sink_clustering_buffer {$(foreach cell,$(CLOCK_BUFFERS),$(cell)_ASAP7_75t_L)} \
                  -apply_ndr none

export RFE_CLOCK_PORTS             = clk_core clk_ring
export RFE_CLOCK_ESTIMATE_LAYER    = M5
export RFE_CLOCK_GATE_CELL         = ICGx1_ASAP7_75t_*
export RFE_CLOCK_GATE_SPAN         = 60
export RFE_CLOCK_MACRO_LEVELS      = 3
export RFE_CLOCK_MACRO_FEED_BUFFER = BUFx4_ASAP7_75t_SL
export RFE_CLOCK_MACRO_BUFFER      = BUFx8_ASAP7_75t_SL

# Trunk of clk_core on M6 and M7. The width table of these layers allows
# 0.032 um and then 0.16 um, and the router tapers a width between them back
# to the default, so the rule takes the next legal width.
export RFE_CLOCK_TRUNK             = clk_core
export RFE_CLOCK_TRUNK_LAYERS      = M6-M7
export RFE_CLOCK_TRUNK_WIDTH       = M6:M7 0.16
export RFE_CLOCK_TRUNK_SPACING     = M6:M7 *2

# The repair at global route sizes cells but keeps their Vt. Once the tree
# was built in SLVT, that repair spent the slack it freed on swapping logic to
# SLVT, which took the SLVT share to 38.6% against the limit of 35%.
do-5_1_grt: export SKIP_VT_SWAP = 1

# =============================================================================
# Run
# =============================================================================

export NUM_CORES           = 8
export OR_SEED             = 1
export SKIP_REPORT_METRICS = 1
export GDS_ALLOW_EMPTY     = fake.*
