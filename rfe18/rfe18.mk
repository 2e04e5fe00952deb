# =============================================================================
# rfe18.mk : the 18-tap derivative rfe18, built beside release 1.x
# =============================================================================

# rfe18 is a new layout of release 1.1's sources at EQ_TAPS = 18: the RTL and
# bench with every patch of release 1.1 applied to a copy, then the sizing
# patch. Its stages and checks are the released ones, run by a make of their
# own with build/rfe18 as the build folder and rfe18/config.mk as the layout
# settings, so no released result is read or written.
R18_DIR     := $(BUILD)/rfe18
R18_OUT     := $(R18_DIR)/rfe
R18_SOURCES := $(R18_OUT)/src/design.json
R18_PATCHES := $(ECO_RELEASE_PATCHES) rfe18/taps.patch

$(R18_SOURCES): $(ECO_SOURCES) $(R18_PATCHES) rfe18/rfe18.mk
	rm -rf $(R18_OUT)/src
	mkdir -p $(R18_OUT)/src
	cp -r rtl tb models design.json $(R18_OUT)/src/
	for patch in $(R18_PATCHES); do patch -p1 -s -d $(R18_OUT)/src < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|models)/#"$(R18_OUT)/src/\1/#; s#"flow/config.mk"#"rfe18/config.mk"#' $@

# The derivative's layout stands where the released make keeps release 1.1
# (RELEASE_DIR), so the released checks read it unchanged. Its hand-off views
# follow with its closure, so their netlist is kept apart from the layout's.
R18_MAKE = $(MAKE) --no-print-directory BUILD=$(R18_DIR) EQ_TAPS=18 \
           FLOW_CONFIGS="flow/config.mk rfe18/config.mk" FLOW_SCRIPTS="$(sort $(wildcard rfe18/*.tcl))" \
           RTL="$$(ls $(R18_OUT)/src/rtl/*.sv | LC_ALL=C sort | tr "\n" " ")" \
           RELEASE_DIR=$(R18_OUT) HANDOFF_NETLIST=$(R18_DIR)/handoff/rfe.v CLOCK_DIR=$(R18_DIR)/clock CLOCK_NOTES=$(R18_CLOCK_NOTES) \
           BUMPS_DIR=signoff/rfe18_bumps BUMPS_MORE="--limits signoff/rfe18.limits.toml --target rfe18_bumps" \
           MARGINS_CONFIG=signoff/rfe18.toml MARGINS_DEF=$(R18_OUT)/final.def MARGINS_SIGNOFF=$(R18_DIR)/signoff_timing \
           MARGINS_DIR=$(R18_DIR)/margins MARGINS_TABLE=runs/rfe18_path_groups.rst \
           IR_ALIGNMENTS_CONFIG=signoff/rfe18.toml

# Published clock insertion of the derivative, in the datasheet
R18_CLOCK_NOTES := doc/spec.rst

R18_STAGES := synth floorplan place cts route eco final
R18_CHECKS := check_floorplan check_route check_vt check_clock check_bumps scan_sim xsim margins
R18_OTHER  := bumps ir_alignments

.PHONY: rfe18_sources rfe18_netlist $(addprefix rfe18_,$(R18_STAGES) $(R18_CHECKS) $(R18_OTHER)) rfe18_early rfe18_signoff rfe18_ci \
        rfe18_checks

rfe18_sources: $(R18_SOURCES)

# Each stage and own check of the released flow, in the derivative's build folder
$(addprefix rfe18_,$(R18_STAGES) $(R18_CHECKS) $(R18_OTHER)): rfe18_%: $(R18_SOURCES)
	+$(R18_MAKE) $*

# The final netlist, which the shift simulation reads
rfe18_netlist rfe18_scan_sim: rfe18_final
rfe18_netlist:
	+$(R18_MAKE) $(R18_OUT)/final.v
rfe18_scan_sim: rfe18_netlist

# Constraints and taps of the placed layout against the derivative's limits
rfe18_early: rfe18_place
	signoff run signoff/rfe18.toml --early $(R18_OUT)/placed.def --out $(R18_DIR)/signoff_early

# The bench with mutants and coverage, from the sources alone
rfe18_signoff_ci: $(R18_SOURCES)
	signoff run signoff/rfe18.toml --only lock,design,bench,mutants,coverage --out $(R18_DIR)/signoff_ci

# The whole sign-off, then the own checks
rfe18_signoff: rfe18_final
	signoff run signoff/rfe18.toml --out $(R18_DIR)/signoff
	$(MAKE) --no-print-directory rfe18_checks

rfe18_checks: $(addprefix rfe18_,$(R18_CHECKS)) rfe18_equiv

# CI: the bench, the flow through detailed routing with the route check,
# the early check and the netlist's equivalence
rfe18_ci: rfe18_signoff_ci rfe18_check_route rfe18_early rfe18_equiv

include tools/equiv_rfe18.mk

# Pictures of the derivative's final layout in runs/
R18_PICTURES := runs/rfe18_placement.png runs/rfe18_density.png runs/rfe18_routed.png

runs/rfe18_%.png: $(R18_OUT)/final.def flow/pictures.py
	@$(PICTURE_PYTHON) flow/pictures.py $* $< $@ $(addprefix --lef ,$(PICTURE_LEFS)) \
	    > $(R18_DIR)/$*_png.log 2>&1 || { tail -20 $(R18_DIR)/$*_png.log; exit 1; }
	@grep -E '^(pictures|$*):' $(R18_DIR)/$*_png.log

.PHONY: rfe18_pictures
rfe18_pictures: rfe18_final $(R18_PICTURES)
all: rfe18_pictures
