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

# Only the files whose content changes are replaced in the copy, so that an
# edit of this file or of one patch does not date every result that reads it.
$(R18_SOURCES): $(ECO_SOURCES) $(R18_PATCHES) $(MARKS_PATCH) rfe18/rfe18.mk
	rm -rf $(R18_OUT)/src.new
	mkdir -p $(R18_OUT)/src.new
	cp -r rtl tb models design.json $(R18_OUT)/src.new/
	for patch in $(R18_PATCHES) $(MARKS_PATCH); do patch -p1 -s -d $(R18_OUT)/src.new < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|models)/#"$(R18_OUT)/src/\1/#; s#"flow/config.mk"#"rfe18/config.mk"#' $(R18_OUT)/src.new/design.json
	mkdir -p $(R18_OUT)/src
	cd $(R18_OUT)/src.new && find . -type f | while read -r file; do cmp -s "$$file" "../src/$$file" \
	    || { mkdir -p "../src/$$(dirname "$$file")" && cp "$$file" "../src/$$file"; } || exit 1; done
	cd $(R18_OUT)/src && find . -type f | while read -r file; do [ -e "../src.new/$$file" ] || rm "$$file"; done
	rm -rf $(R18_OUT)/src.new

# The derivative's layout stands where the released make keeps release 1.1
# (RELEASE_DIR), so the released checks read it unchanged. Its hand-off is
# made from the base layout in a folder of its own, with sign-off's
# extraction as the hand-off parasitics and under the timing views.
R18_HANDOFF := $(CURDIR)/$(R18_DIR)/handoff
R18_SIGNOFF_PARASITICS := $(R18_DIR)/signoff_parasitics_handoff

R18_MAKE = $(MAKE) --no-print-directory BUILD=$(R18_DIR) EQ_TAPS=18 PIN_REFERENCE_LEF=views/rfe18/rfe.lef \
           FLOW_CONFIGS="flow/config.mk rfe18/config.mk" FLOW_SCRIPTS="$(sort $(wildcard rfe18/*.tcl))" \
           RTL="$$(ls $(R18_OUT)/src/rtl/*.sv | LC_ALL=C sort | tr "\n" " ")" \
           RELEASE_DIR=$(R18_OUT) CLOCK_DIR=$(R18_DIR)/clock CLOCK_NOTES=$(R18_CLOCK_NOTES) CLOCK_CONFIGURATION=rfe18 \
           HANDOFF_DIR=$(R18_HANDOFF) VIEWS_DIR=$(CURDIR)/views/rfe18 HANDOFF_CONFIG=signoff/rfe18.toml \
           HANDOFF_ODB=$(CURDIR)/$(R18_DIR)/flow/results/asap7/rfe/base/6_final.odb HANDOFF_NETLIST=$(R18_OUT)/final.v \
           HANDOFF_SIGNOFF=$(R18_SIGNOFF_PARASITICS) HANDOFF_SPEF_COPY=$(R18_SIGNOFF_PARASITICS)/parasitics/SS.spef \
           HANDOFF_LIBERTY_SPEF=$(R18_HANDOFF)/rfe.spef \
           BUMPS_DIR=signoff/rfe18_bumps BUMPS_MORE="--limits signoff/rfe18.limits.toml --target rfe18_bumps" \
           MARGINS_CONFIG=signoff/rfe18.toml MARGINS_DEF=$(R18_OUT)/final.def MARGINS_SIGNOFF=$(R18_DIR)/signoff_timing \
           MARGINS_DIR=$(R18_DIR)/margins MARGINS_TABLE=runs/rfe18_path_groups.rst \
           IR_ALIGNMENTS_CONFIG=signoff/rfe18.toml XSIM_CASE_SOURCE=$(R18_OUT)/src/rtl/rfe_eq_decision.sv

# Published clock insertion, the derivative's rows of the integration notes
R18_CLOCK_NOTES := doc/integration.rst

R18_STAGES := synth floorplan place cts route eco final
R18_CHECKS := check_floorplan check_route check_vt check_clock check_bumps scan_sim xsim margins
R18_OTHER  := bumps ir_alignments handoff views views_rebuilt handoff_top macro_arrivals
R18_CASES  := check_floorplan_cases check_route_cases check_vt_cases check_clock_cases check_bumps_case scan_sim_case \
              xsim_case margins_cases handoff_cases handoff_top_cases

.PHONY: rfe18_sources rfe18_netlist $(addprefix rfe18_,$(R18_STAGES) $(R18_CHECKS) $(R18_OTHER) $(R18_CASES)) rfe18_early \
        rfe18_signoff rfe18_ci rfe18_checks rfe18_cases rfe18_release

rfe18_sources: $(R18_SOURCES)

# Each stage and own check of the released flow, in the derivative's build folder
$(addprefix rfe18_,$(R18_STAGES) $(R18_CHECKS) $(R18_OTHER) $(R18_CASES)): rfe18_%: $(R18_SOURCES)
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

rfe18_checks: $(addprefix rfe18_,$(R18_CHECKS)) rfe18_equiv rfe18_handoff_top

# Each own check on a bad input, which must fail
rfe18_cases: $(addprefix rfe18_,$(R18_CASES)) rfe18_equiv_cases rfe18_marks_case

# The release bars, under which nothing may be open, then the own checks and
# their bad inputs, one make at a time because the stages share their stamps
rfe18_release: rfe18_final rfe18_handoff
	signoff run signoff/rfe18.toml --release --out $(R18_DIR)/signoff_release_bars
	$(MAKE) --no-print-directory rfe18_checks
	$(MAKE) --no-print-directory rfe18_cases

# CI: the bench, the flow through detailed routing with the route check,
# the early check, the netlist's equivalence, and the hand-off with its
# committed views and the top-level route trial
rfe18_ci: rfe18_signoff_ci rfe18_check_route rfe18_early rfe18_equiv rfe18_views_rebuilt rfe18_handoff_top

include tools/equiv_rfe18.mk

# The bench's stimulus check and phase sweep on a bad input
$(eval $(call marks_case,rfe18_marks_case,$(R18_OUT)/src,$(R18_DIR)/cases/bench))

# Pictures of the derivative's final layout in runs/
R18_PICTURES := runs/rfe18_placement.png runs/rfe18_density.png runs/rfe18_routed.png

runs/rfe18_%.png: $(R18_OUT)/final.def flow/pictures.py
	@$(PICTURE_PYTHON) flow/pictures.py $* $< $@ $(addprefix --lef ,$(PICTURE_LEFS)) \
	    > $(R18_DIR)/$*_png.log 2>&1 || { tail -20 $(R18_DIR)/$*_png.log; exit 1; }
	@grep -E '^(pictures|$*):' $(R18_DIR)/$*_png.log

.PHONY: rfe18_pictures
rfe18_pictures: rfe18_final $(R18_PICTURES)
all: rfe18_pictures
