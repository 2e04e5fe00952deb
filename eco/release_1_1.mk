# =============================================================================
# release_1_1.mk : ECO steps of release 1.1 on the 1.0 database
# =============================================================================

# Release 1.1 was made in two metal steps on the layout of release 1.0, with
# spare cells and existing pins. Both steps need release 1.0's RTL, which the
# write-back repair of the shared RTL replaced, so this file is kept for the
# record and is not read by the build. It runs as part of the Makefile at
# commit e7d419b, with flow/eco_metal.tcl, flow/eco_reset.tcl and
# tools/equiv_eco.mk of that commit.

# =============================================================================
# Synthesis of the patched RTL
# =============================================================================

# The netlist that the equivalence checks compare each step's layout with
define eco_synth
$(eval $(call stamp,eco_synth_$(1),$(ECO_DIR)/$(1)/src/design.json tools/synth.tcl tools/tools.mk $(CONSTRAINTS),EQ_TAPS=$(EQ_TAPS)))

$(ECO_DIR)/$(1)/synth.v: $(BUILD)/stamps/eco_synth_$(1)
	rm -rf $(ECO_DIR)/$(1)/synth_stages
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_MACROS="$(MACROS)" \
	SYNTH_SOURCES="$$(sort $$(wildcard $(ECO_DIR)/$(1)/src/rtl/*.sv))" \
	SYNTH_SDC=constraints/rfe_flow.sdc SYNTH_NETLIST=$$@.tmp SYNTH_STAGES=$(ECO_DIR)/$(1)/synth_stages \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) EQ_TAPS=$(EQ_TAPS) \
	$(SYNTH_CMD) > $(ECO_DIR)/$(1)/synth.log 2>&1 || { tail -30 $(ECO_DIR)/$(1)/synth.log; exit 1; }
	mv $$@.tmp $$@
	@grep -E 'FLOW-040|^cells|^area|worst slack' $(ECO_DIR)/$(1)/synth.log
endef

$(eval $(call eco_synth,metal))
$(eval $(call eco_synth,release))

eco_synth: $(ECO_DIR)/metal/synth.v $(ECO_DIR)/release/synth.v

# =============================================================================
# Layout steps
# =============================================================================

# Each step runs in a flow variant of its own, from a copy of its start
# database. Both read the parasitics that sign-off extracted from the 1.0
# database, for the slack before the edit, and extract their own after it.
# The flow's final stage then writes the database, DEF and GDS.
ECO_FLOW_RESULTS = $(FLOW_WORK)/results/asap7/rfe/$(1)
ECO_FLOW_LOGS    = $(FLOW_WORK)/logs/asap7/rfe/$(1)
ECO_FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/rfe/$(1)

ECO_METAL_START ?= $(RESULTS)/6_final.odb
ECO_METAL_SPEF   ?= $(BUILD)/signoff_parasitics/parasitics/SS.spef
ECO_RELEASE_SPEF ?= $(ECO_METAL_SPEF)

ECO_COMMON := $(FLOW_COMMON) flow/eco_common.tcl

# Start databases, written by the stage that writes each DEF
$(RESULTS)/6_final.odb: $(OUT)/final.def ;
$(call ECO_FLOW_RESULTS,eco_metal)/6_final.odb: $(ECO_DIR)/metal/final.def ;

# eco_step STEP,VARIANT,START_ODB,SPEF,SCRIPT: one ECO step to its final DEF,
# netlist and GDS in build/eco/STEP
define eco_step
$(eval $(call stamp,eco_$(1),$(3) $(4) $(5) $(ECO_COMMON) $(CONSTRAINTS)))

$(ECO_DIR)/$(1)/final.def: $(BUILD)/stamps/eco_$(1) $(if $(filter release,$(1)),$(ECO_DIR)/metal/final.def,$(OUT)/final.def)
	rm -rf $(call ECO_FLOW_RESULTS,$(2)) $(call ECO_FLOW_LOGS,$(2)) $(call ECO_FLOW_REPORTS,$(2))
	mkdir -p $(call ECO_FLOW_RESULTS,$(2)) $(ECO_DIR)/$(1)
	cp $(3) $(call ECO_FLOW_RESULTS,$(2))/6_start.odb
	cp $(basename $(3)).sdc $(call ECO_FLOW_RESULTS,$(2))/6_start.sdc
	cp $(basename $(3)).sdc $(call ECO_FLOW_RESULTS,$(2))/5_route.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/$(5) RUN_LOG_NAME_STEM=5_4_eco \
	    RFE_ECO_SPEF=$(abspath $(4)) > /dev/null
	@grep -E '^eco' $(call ECO_FLOW_LOGS,$(2))/5_4_eco.log
	cat $(if $(filter release,$(1)),$(ECO_DIR)/metal/registers.txt) $(call ECO_FLOW_RESULTS,$(2))/eco_registers.txt \
	    > $(ECO_DIR)/$(1)/registers.txt
	$(FLOW_MAKE) FLOW_VARIANT=$(2) do-final do-gds
	ODB_FILE=$(call ECO_FLOW_RESULTS,$(2))/6_final.odb DEF_FILE=$(CURDIR)/$$@.tmp \
	    $(LAYOUT_CMD) flow/write_def.tcl > $(ECO_DIR)/$(1)/final.def.log 2>&1
	cp $(call ECO_FLOW_RESULTS,$(2))/6_final.gds $(ECO_DIR)/$(1)/final.gds
	ODB_FILE=$(call ECO_FLOW_RESULTS,$(2))/6_final.odb NETLIST_FILE=$(CURDIR)/$(ECO_DIR)/$(1)/final.v \
	    $(LAYOUT_CMD) tools/equiv_netlist.tcl > $(ECO_DIR)/$(1)/final.v.log 2>&1
	mv $$@.tmp $$@
endef

$(eval $(call eco_step,metal,eco_metal,$(ECO_METAL_START),$(ECO_METAL_SPEF),flow/eco_metal.tcl))

.PHONY: eco_metal
eco_metal: $(ECO_DIR)/metal/final.def

ECO_RELEASE_START ?= $(call ECO_FLOW_RESULTS,eco_metal)/6_final.odb

$(eval $(call eco_step,release,eco_release,$(ECO_RELEASE_START),$(ECO_RELEASE_SPEF),flow/eco_reset.tcl))

.PHONY: eco_release
eco_release: $(ECO_DIR)/release/final.def
include tools/equiv_eco.mk
