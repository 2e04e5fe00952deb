# =============================================================================
# eco.mk : release 1.1 sources, synthesis and layout ECO steps
# =============================================================================

include tools/eco.mk

# Release 1.1 is made in two steps on the 1.0 database. The metal step takes
# the changes that the spare cells can make, and the placed step adds the
# cells that they lack. Each step has its own patched copy of the sources.
ECO_DIR           := $(BUILD)/eco
ECO_METAL_PATCHES := eco/rs9_sam_search.patch $(wildcard eco/rs9_bench.patch)
ECO_PLACE_PATCHES := $(ECO_METAL_PATCHES) eco/rs6_core_reset_flag.patch $(wildcard eco/rs6_bench.patch)
ECO_SOURCES       := design.json $(wildcard rtl/*.sv tb/*.sv models/*.sv)

.PHONY: eco_sources eco_synth

# =============================================================================
# Patched sources
# =============================================================================

# eco_sources STEP,PATCHES: a copy of the sources with the patches applied,
# and a design description whose paths point into the copy
define eco_sources
$(ECO_DIR)/$(1)/src/design.json: $(ECO_SOURCES) $(2) eco/eco.mk
	rm -rf $(ECO_DIR)/$(1)/src
	mkdir -p $(ECO_DIR)/$(1)/src
	cp -r rtl tb models design.json $(ECO_DIR)/$(1)/src/
	for patch in $(2); do patch -p1 -s -d $(ECO_DIR)/$(1)/src < $$$$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|models)/#"$(ECO_DIR)/$(1)/src/\1/#' $$@
endef

$(eval $(call eco_sources,metal,$(ECO_METAL_PATCHES)))
$(eval $(call eco_sources,placed,$(ECO_PLACE_PATCHES)))

eco_sources: $(ECO_DIR)/metal/src/design.json $(ECO_DIR)/placed/src/design.json

# =============================================================================
# Synthesis of the patched RTL
# =============================================================================

# The netlist that the equivalence checks compare each step's layout with
define eco_synth
$(eval $(call stamp,eco_synth_$(1),$(ECO_DIR)/$(1)/src/design.json tools/synth_eco.tcl tools/eco.mk $(CONSTRAINTS),EQ_TAPS=$(EQ_TAPS)))

$(ECO_DIR)/$(1)/synth.v: $(BUILD)/stamps/eco_synth_$(1)
	rm -rf $(ECO_DIR)/$(1)/synth_stages
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_MACROS="$(MACROS)" \
	SYNTH_SOURCES="$$(sort $$(wildcard $(ECO_DIR)/$(1)/src/rtl/*.sv))" \
	SYNTH_SDC=constraints/rfe_flow.sdc SYNTH_NETLIST=$$@.tmp SYNTH_STAGES=$(ECO_DIR)/$(1)/synth_stages \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) EQ_TAPS=$(EQ_TAPS) \
	$(SYNTH_ECO_CMD) > $(ECO_DIR)/$(1)/synth.log 2>&1 || { tail -30 $(ECO_DIR)/$(1)/synth.log; exit 1; }
	mv $$@.tmp $$@
	@grep -E 'FLOW-040|^cells|^area|worst slack' $(ECO_DIR)/$(1)/synth.log
endef

$(eval $(call eco_synth,metal))
$(eval $(call eco_synth,placed))

eco_synth: $(ECO_DIR)/metal/synth.v $(ECO_DIR)/placed/synth.v
