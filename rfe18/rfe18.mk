# =============================================================================
# rfe18.mk : the 18-tap derivative rfe18, built beside release 1.x
# =============================================================================

# rfe18 is a new layout of release 1.1's sources at EQ_TAPS = 18: the RTL and
# bench with every patch of release 1.1 applied to a copy, then the sizing
# patch. Its stages are the released ones, run by a make of their own with
# build/rfe18 as the build folder and rfe18/config.mk as the layout settings,
# so no released result is read or written.
R18_DIR     := $(BUILD)/rfe18
R18_OUT     := $(R18_DIR)/rfe
R18_PATCHES := $(ECO_RELEASE_PATCHES) rfe18/taps.patch

$(R18_DIR)/src/design.json: $(ECO_SOURCES) $(R18_PATCHES) rfe18/rfe18.mk
	rm -rf $(R18_DIR)/src
	mkdir -p $(R18_DIR)/src
	cp -r rtl tb models design.json $(R18_DIR)/src/
	for patch in $(R18_PATCHES); do patch -p1 -s -d $(R18_DIR)/src < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|models)/#"$(R18_DIR)/src/\1/#; s#"flow/config.mk"#"rfe18/config.mk"#' $@

R18_MAKE = $(MAKE) --no-print-directory BUILD=$(R18_DIR) EQ_TAPS=18 \
           FLOW_CONFIGS="flow/config.mk rfe18/config.mk" FLOW_SCRIPTS="$(sort $(wildcard rfe18/*.tcl))" \
           BUMPS_DIR=signoff/rfe18_bumps BUMPS_MORE="--limits signoff/rfe18.limits.toml --target rfe18_bumps" \
           RTL="$$(ls $(R18_DIR)/src/rtl/*.sv | LC_ALL=C sort | tr "\n" " ")"

.PHONY: rfe18_sources rfe18_synth rfe18_floorplan rfe18_place rfe18_cts rfe18_route rfe18_eco rfe18_final

rfe18_sources: $(R18_DIR)/src/design.json

# Each stage of the released flow, in the derivative's build folder
rfe18_synth rfe18_floorplan rfe18_place rfe18_cts rfe18_route rfe18_eco rfe18_final rfe18_bumps rfe18_check_bumps rfe18_check_bumps_case: rfe18_%: $(R18_DIR)/src/design.json
	+$(R18_MAKE) $*
