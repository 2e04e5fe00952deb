# =============================================================================
# rfe18_power.mk : rfe18 release 2.1 with macro clock gates
# =============================================================================

# Release 2.1 is a new layout of rfe18's sources with the macro clock gates
# patched in after every patch of release 2.0. Its stages and checks are the
# released ones, run by a make of their own with build/rfe18_power as the
# build folder and rfe18_power/config.mk as the layout settings, so no
# result of release 1.x or 2.0 is read or written.
R21_DIR     := $(BUILD)/rfe18_power
R21_OUT     := $(R21_DIR)/rfe
R21_SOURCES := $(R21_OUT)/src/design.json
R21_PATCHES := $(R18_PATCHES) rfe18_power/macro_gates.patch

$(R21_SOURCES): $(ECO_SOURCES) $(R21_PATCHES) $(MARKS_PATCH) rfe18_power/rfe18_power.mk
	rm -rf $(R21_OUT)/src.new
	mkdir -p $(R21_OUT)/src.new
	cp -r rtl tb models design.json $(R21_OUT)/src.new/
	for patch in $(R21_PATCHES) $(MARKS_PATCH); do patch -p1 -s -d $(R21_OUT)/src.new < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|models)/#"$(R21_OUT)/src/\1/#; s#"flow/config.mk"#"rfe18_power/config.mk"#' $(R21_OUT)/src.new/design.json
	mkdir -p $(R21_OUT)/src
	cd $(R21_OUT)/src.new && find . -type f | while read -r file; do cmp -s "$$file" "../src/$$file" \
	    || { mkdir -p "../src/$$(dirname "$$file")" && cp "$$file" "../src/$$file"; } || exit 1; done
	cd $(R21_OUT)/src && find . -type f | while read -r file; do [ -e "../src.new/$$file" ] || rm "$$file"; done
	rm -rf $(R21_OUT)/src.new

R21_HANDOFF := $(CURDIR)/$(R21_DIR)/handoff
R21_SIGNOFF_PARASITICS := $(R21_DIR)/signoff_parasitics_handoff

R21_MAKE = $(MAKE) --no-print-directory BUILD=$(R21_DIR) EQ_TAPS=18 PIN_REFERENCE_LEF=views/rfe18_power/rfe.lef \
           FLOW_CONFIGS="flow/config.mk rfe18/config.mk rfe18_power/config.mk" \
           FLOW_SCRIPTS="$(sort $(wildcard rfe18/*.tcl rfe18_power/*.tcl))" \
           RTL="$$(ls $(R21_OUT)/src/rtl/*.sv | LC_ALL=C sort | tr "\n" " ")" \
           RELEASE_DIR=$(R21_OUT) CLOCK_DIR=$(R21_DIR)/clock CLOCK_NOTES=doc/integration.rst \
           CLOCK_CONFIGURATION=rfe18-power VT_LIMIT=21.831 \
           HANDOFF_DIR=$(R21_HANDOFF) VIEWS_DIR=$(CURDIR)/views/rfe18_power HANDOFF_CONFIG=signoff/rfe18_power.toml \
           HANDOFF_ODB=$(CURDIR)/$(R21_DIR)/flow/results/asap7/rfe/base/6_final.odb HANDOFF_NETLIST=$(R21_OUT)/final.v \
           HANDOFF_SIGNOFF=$(R21_SIGNOFF_PARASITICS) HANDOFF_SPEF_COPY=$(R21_SIGNOFF_PARASITICS)/parasitics/SS.spef \
           HANDOFF_LIBERTY_SPEF=$(R21_HANDOFF)/rfe.spef \
           BUMPS_DIR=signoff/rfe18_bumps BUMPS_MORE="--limits signoff/rfe18.limits.toml --target rfe18_bumps" \
           MARGINS_CONFIG=signoff/rfe18_power.toml MARGINS_DEF=$(R21_OUT)/final.def \
           MARGINS_SIGNOFF=$(R21_DIR)/signoff_timing MARGINS_DIR=$(R21_DIR)/margins \
           MARGINS_TABLE=runs/rfe18_power_path_groups.rst \
           IR_ALIGNMENTS_CONFIG=signoff/rfe18_power.toml XSIM_CASE_SOURCE=$(R21_OUT)/src/rtl/rfe_eq_decision.sv

R21_STAGES := synth floorplan place cts route eco final
R21_CHECKS := check_floorplan check_route check_vt check_clock check_bumps scan_sim xsim margins
R21_OTHER  := bumps ir_alignments handoff views views_rebuilt handoff_top macro_arrivals
R21_CASES  := check_floorplan_cases check_route_cases check_vt_cases check_clock_cases check_bumps_case scan_sim_case \
              xsim_case margins_cases handoff_cases handoff_top_cases

.PHONY: rfe18_power_sources rfe18_power_netlist \
        $(addprefix rfe18_power_,$(R21_STAGES) $(R21_CHECKS) $(R21_OTHER) $(R21_CASES)) rfe18_power_early \
        rfe18_power_signoff rfe18_power_signoff_ci rfe18_power_ci rfe18_power_checks rfe18_power_cases \
        rfe18_power_release

rfe18_power_sources: $(R21_SOURCES)

# Each stage and own check of the released flow, in release 2.1's build folder
$(addprefix rfe18_power_,$(R21_STAGES) $(R21_CHECKS) $(R21_OTHER) $(R21_CASES)): rfe18_power_%: $(R21_SOURCES)
	+$(R21_MAKE) $*

rfe18_power_netlist rfe18_power_scan_sim: rfe18_power_final
rfe18_power_netlist:
	+$(R21_MAKE) $(R21_OUT)/final.v
rfe18_power_scan_sim: rfe18_power_netlist

rfe18_power_early: rfe18_power_place
	signoff run signoff/rfe18_power.toml --early $(R21_OUT)/placed.def --out $(R21_DIR)/signoff_early

rfe18_power_signoff_ci: $(R21_SOURCES)
	signoff run signoff/rfe18_power.toml --only lock,design,bench,mutants,coverage --out $(R21_DIR)/signoff_ci

rfe18_power_signoff: rfe18_power_final
	signoff run signoff/rfe18_power.toml --out $(R21_DIR)/signoff
	$(MAKE) --no-print-directory rfe18_power_checks

rfe18_power_checks: $(addprefix rfe18_power_,$(R21_CHECKS)) rfe18_power_equiv rfe18_power_handoff_top

rfe18_power_cases: $(addprefix rfe18_power_,$(R21_CASES)) rfe18_power_equiv_cases power_table_case \
                   rfe18_power_marks_case

rfe18_power_release: rfe18_power_final rfe18_power_handoff
	signoff run signoff/rfe18_power.toml --release --out $(R21_DIR)/signoff_release_bars
	$(MAKE) --no-print-directory rfe18_power_checks
	$(MAKE) --no-print-directory rfe18_power_cases

# CI: the bench with mutants and coverage, the flow through detailed routing
# with the route check, the early check and the netlist's equivalence. The
# hand-off and its views are left to the release.
rfe18_power_ci: rfe18_power_signoff_ci rfe18_power_check_route rfe18_power_early rfe18_power_equiv

include tools/equiv_rfe18_power.mk

# The bench's stimulus check and phase sweep on a bad input
$(eval $(call marks_case,rfe18_power_marks_case,$(R21_OUT)/src,$(R21_DIR)/cases/bench))

# Pictures of release 2.1's final layout in runs/
R21_PICTURES := runs/rfe18_power_placement.png runs/rfe18_power_density.png runs/rfe18_power_routed.png

runs/rfe18_power_%.png: $(R21_OUT)/final.def flow/pictures.py
	@$(PICTURE_PYTHON) flow/pictures.py $* $< $@ $(addprefix --lef ,$(PICTURE_LEFS)) \
	    > $(R21_DIR)/$*_png.log 2>&1 || { tail -20 $(R21_DIR)/$*_png.log; exit 1; }
	@grep -E '^(pictures|$*):' $(R21_DIR)/$*_png.log

.PHONY: rfe18_power_pictures
rfe18_power_pictures: rfe18_power_final $(R21_PICTURES)
all: rfe18_power_pictures

# =============================================================================
# Power breakdown
# =============================================================================

# Tables by sign-off's group, unit and macro, from the per-instance power of
# the release sign-off of release 2.0 and of release 2.1
POWER_SIGNOFF_2_0 ?= $(R18_DIR)/signoff_release_bars
POWER_SIGNOFF_2_1 ?= $(R21_DIR)/signoff_release_bars
POWER_RUN_2_0     ?= release 2.0
POWER_RUN_2_1     ?= release 2.1

define power_table
	python3 scripts/power_table.py --instances $(1)/power/instances.tsv --report $(1)/report.json \
	    --netlist $(1)/layout/final.v --limits signoff/rfe18.limits.toml --run "$(2)" --out $(3)
endef

.PHONY: rfe18_power_tables power_table_case

rfe18_power_tables:
	$(call power_table,$(POWER_SIGNOFF_2_0),$(POWER_RUN_2_0),runs/power_release_2_0.rst)
	$(call power_table,$(POWER_SIGNOFF_2_1),$(POWER_RUN_2_1),runs/power_release_2_1.rst)

# A power table with an unparsed figure must fail.
power_table_case:
	@mkdir -p $(R21_DIR)/cases
	@if python3 scripts/power_table.py --instances tests/cases/power_instances_unparsed.tsv \
	        --report /dev/null --netlist /dev/null --limits signoff/rfe18.limits.toml --run case \
	        --out $(R21_DIR)/cases/power_table.rst; then \
	    echo "power_instances_unparsed: the table was written"; exit 1; \
	else echo "power_instances_unparsed: failed as it must"; fi
