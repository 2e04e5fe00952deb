# =============================================================================
# rfe18_1600.mk : rfe18 speed grade at 1.6 GHz, release 2.2
# =============================================================================

# Release 2.2 is release 2.1 at a core period of 0.625 ns: the same function
# cycle for cycle, macros, gates, outline and pins, with the speed grade's
# own constraints (constraints/rfe18_1600), layout settings
# (rfe18_1600/config.mk) and build folder build/rfe18_1600. Its patches, if
# any, come after release 2.1's. No result of releases 1.x to 2.1 is read or
# written.
R22_DIR     := $(BUILD)/rfe18_1600
R22_OUT     := $(R22_DIR)/rfe
R22_SOURCES := $(R22_OUT)/src/design.json
R22_PATCHES := $(R21_PATCHES) $(MARKS_PATCH)
R22_FUNC_SDC := constraints/rfe18_1600/rfe_func.sdc
R22_FLOW_SDC := constraints/rfe18_1600/rfe_flow.sdc

# The patched design file gives clk_core 0.625 ns, so the bench and the
# power workload run at the new period, and names the speed grade's layout
# settings and constraints for the flow.
$(R22_SOURCES): $(ECO_SOURCES) $(R22_PATCHES) rfe18_1600/rfe18_1600.mk
	rm -rf $(R22_OUT)/src.new
	mkdir -p $(R22_OUT)/src.new
	cp -r rtl tb models design.json $(R22_OUT)/src.new/
	for patch in $(R22_PATCHES); do patch -p1 -s -d $(R22_OUT)/src.new < $$patch || exit 1; done
	sed -i -E -e 's#"(rtl|tb|models)/#"$(R22_OUT)/src/\1/#; s#"flow/config.mk"#"rfe18_1600/config.mk"#' \
	    -e 's#"constraints/rfe_func.sdc"#"$(R22_FUNC_SDC)"#; s#"(period|target)_ns": 0.6667#"\1_ns": 0.625#' \
	    $(R22_OUT)/src.new/design.json
	@test "$$(grep -c '"\(period\|target\)_ns": 0.625' $(R22_OUT)/src.new/design.json)" -eq 2 \
	    -a "$$(grep -c '0.6667\|"flow/config.mk"\|"constraints/rfe_func.sdc"' $(R22_OUT)/src.new/design.json)" -eq 0 \
	    || { echo "$(R22_OUT)/src.new/design.json: clock or flow entries not as expected"; exit 1; }
	mkdir -p $(R22_OUT)/src
	cd $(R22_OUT)/src.new && find . -type f | while read -r file; do cmp -s "$$file" "../src/$$file" \
	    || { mkdir -p "../src/$$(dirname "$$file")" && cp "$$file" "../src/$$file"; } || exit 1; done
	cd $(R22_OUT)/src && find . -type f | while read -r file; do [ -e "../src.new/$$file" ] || rm "$$file"; done
	rm -rf $(R22_OUT)/src.new

R22_HANDOFF := $(CURDIR)/$(R22_DIR)/handoff
R22_SIGNOFF_PARASITICS := $(R22_DIR)/signoff_parasitics_handoff

R22_MAKE = $(MAKE) --no-print-directory BUILD=$(R22_DIR) EQ_TAPS=18 \
           FLOW_CONFIGS="flow/config.mk rfe18/config.mk rfe18_power/config.mk rfe18_1600/trial_config.mk rfe18_1600/config.mk" \
           FLOW_SCRIPTS="$(sort $(wildcard rfe18/*.tcl rfe18_power/*.tcl rfe18_1600/*.tcl))" \
           FLOW_SDC=$(R22_FLOW_SDC) FUNC_SDC=$(R22_FUNC_SDC) SHIFT_SDC=constraints/rfe_shift.sdc \
           CONSTRAINTS="$(R22_FLOW_SDC) $(R22_FUNC_SDC) constraints/rfe18_1600/rfe_layout.sdc constraints/rfe_shift.sdc" \
           RTL="$$(ls $(R22_OUT)/src/rtl/*.sv | LC_ALL=C sort | tr "\n" " ")" \
           ECO_INPUTS="rfe18_1600/vt_allowance.toml scripts/vt_units.py scripts/power_table.py" \
           RELEASE_DIR=$(R22_OUT) CLOCK_DIR=$(R22_DIR)/clock CLOCK_NOTES=doc/integration.rst \
           CLOCK_CONFIGURATION=rfe18_1600 CLOCK_CHECK_FLAGS="--afe-offset 0.4 1.9" VT_LIMIT=35 PIN_REFERENCE_LEF=views/rfe18_power/rfe.lef \
           HANDOFF_DIR=$(R22_HANDOFF) VIEWS_DIR=$(CURDIR)/views/rfe18_1600 HANDOFF_CONFIG=signoff/rfe18_1600.toml \
           HANDOFF_ODB=$(CURDIR)/$(R22_DIR)/flow/results/asap7/rfe/base/6_final.odb HANDOFF_NETLIST=$(R22_OUT)/final.v \
           HANDOFF_SIGNOFF=$(R22_SIGNOFF_PARASITICS) HANDOFF_SPEF_COPY=$(R22_SIGNOFF_PARASITICS)/parasitics/SS.spef \
           HANDOFF_LIBERTY_SPEF=$(R22_HANDOFF)/rfe.spef \
           BUMPS_DIR=signoff/rfe18_bumps BUMPS_MORE="--limits signoff/rfe18.limits.toml --target rfe18_bumps" \
           MARGINS_CONFIG=signoff/rfe18_1600.toml MARGINS_DEF=$(R22_OUT)/final.def \
           MARGINS_SIGNOFF=$(R22_DIR)/signoff_timing MARGINS_DIR=$(R22_DIR)/margins \
           MARGINS_TABLE=runs/rfe18_1600_path_groups.rst \
           IR_ALIGNMENTS_CONFIG=signoff/rfe18_1600.toml XSIM_CASE_SOURCE=$(R22_OUT)/src/rtl/rfe_eq_decision.sv

R22_STAGES := synth floorplan place cts route eco final
R22_CHECKS := check_floorplan check_route check_vt check_clock check_bumps scan_sim xsim margins
R22_OTHER  := bumps ir_alignments handoff views views_rebuilt handoff_top macro_arrivals
R22_CASES  := check_floorplan_cases check_route_cases check_vt_cases check_clock_cases check_bumps_case scan_sim_case \
              xsim_case margins_cases handoff_cases handoff_top_cases

.PHONY: rfe18_1600_sources rfe18_1600_netlist \
        $(addprefix rfe18_1600_,$(R22_STAGES) $(R22_CHECKS) $(R22_OTHER) $(R22_CASES)) rfe18_1600_early \
        rfe18_1600_signoff rfe18_1600_signoff_ci rfe18_1600_ci rfe18_1600_checks rfe18_1600_cases \
        rfe18_1600_release

rfe18_1600_sources: $(R22_SOURCES)

# Each stage and own check of the released flow, in release 2.2's build folder
$(addprefix rfe18_1600_,$(R22_STAGES) $(R22_CHECKS) $(R22_OTHER) $(R22_CASES)): rfe18_1600_%: $(R22_SOURCES)
	+$(R22_MAKE) $*

rfe18_1600_netlist rfe18_1600_scan_sim: rfe18_1600_final
rfe18_1600_netlist:
	+$(R22_MAKE) $(R22_OUT)/final.v
rfe18_1600_scan_sim: rfe18_1600_netlist

rfe18_1600_early: rfe18_1600_place
	signoff run signoff/rfe18_1600.toml --early $(R22_OUT)/placed.def --out $(R22_DIR)/signoff_early

rfe18_1600_signoff_ci: $(R22_SOURCES)
	signoff run signoff/rfe18_1600.toml --only lock,design,bench,mutants,coverage --out $(R22_DIR)/signoff_ci

rfe18_1600_signoff: rfe18_1600_final
	signoff run signoff/rfe18_1600.toml --out $(R22_DIR)/signoff
	$(MAKE) --no-print-directory rfe18_1600_checks

rfe18_1600_checks: $(addprefix rfe18_1600_,$(R22_CHECKS)) rfe18_1600_equiv rfe18_1600_handoff_top \
                   rfe18_1600_vt_units rfe18_1600_fence_fill rfe18_1600_sync_resolution

rfe18_1600_cases: $(addprefix rfe18_1600_,$(R22_CASES)) rfe18_1600_equiv_cases \
                  rfe18_1600_vt_units_case rfe18_1600_fence_fill_case rfe18_1600_sync_resolution_case \
                  rfe18_1600_bench_case

# The release run: the whole sign-off under the release bars, then every
# own check and bad input. The release bars alone are a target of their own.
rfe18_1600_release: rfe18_1600_final rfe18_1600_handoff
	signoff run signoff/rfe18_1600.toml --release --out $(R22_DIR)/signoff_release
	$(MAKE) --no-print-directory rfe18_1600_checks
	$(MAKE) --no-print-directory rfe18_1600_cases

rfe18_1600_release_bars: rfe18_1600_final rfe18_1600_handoff
	signoff run signoff/rfe18_1600.toml --release --out $(R22_DIR)/signoff_release_bars

.PHONY: rfe18_1600_release_bars

# =============================================================================
# Checks of the speed grade
# =============================================================================

# SLVT cells by unit against the allowance of datasheet section 9.7
R22_VT_UNITS = python3 scripts/vt_units.py --netlist $(R22_OUT)/final.v

rfe18_1600_vt_units: rfe18_1600_netlist
	$(R22_VT_UNITS) --allowance rfe18_1600/vt_allowance.toml --output $(R22_DIR)/vt_units.txt

# An allowance under a unit's SLVT cells must fail.
rfe18_1600_vt_units_case: rfe18_1600_netlist
	@if $(R22_VT_UNITS) --allowance tests/cases/vt_allowance_tight.toml > $(R22_DIR)/vt_units_case.log; then \
	    echo "vt_allowance_tight: the check passed a unit over its allowance"; exit 1; \
	else grep '^FAIL' $(R22_DIR)/vt_units_case.log; echo "vt_allowance_tight: failed as it must"; fi

# Density of each tap-row fence after hold repair, at most 90%
R22_PLACE_LOG = $(R22_DIR)/flow/logs/asap7/rfe/base/3_1_place_gp_skip_io.log
r22_fence_fill = DEF_FILE=$(1) PLACE_LOG=$(2) FENCE_LIMIT=90 openroad -no_init -no_splash -exit scripts/fence_fill.tcl

rfe18_1600_fence_fill: rfe18_1600_final
	@$(call r22_fence_fill,$(R22_OUT)/final.def,$(R22_PLACE_LOG)) > $(R22_DIR)/fence_fill.log 2>&1 \
	    || { grep -E 'fence_fill|^Error' $(R22_DIR)/fence_fill.log; exit 1; }
	@grep fence_fill $(R22_DIR)/fence_fill.log

# A fence where no cell stands must fail.
rfe18_1600_fence_fill_case: rfe18_1600_final
	@if $(call r22_fence_fill,$(R22_OUT)/final.def,tests/cases/fence_empty.log) > $(R22_DIR)/fence_case.log 2>&1; then \
	    echo "fence_empty: the check passed an empty fence"; exit 1; \
	else grep -E '^FAIL' $(R22_DIR)/fence_case.log; echo "fence_empty: failed as it must"; fi

# Resolution time of every synchronizer on sign-off's parasitics at SS, at
# least 250 ps for those of clk_core
r22_sync = DEF_FILE=$(R22_OUT)/final.def SPEF_FILE=$(R22_DIR)/signoff_timing/parasitics/SS.spef SDC_FILE=$(1) \
    LIBERTY_COPIES=$(R22_DIR)/signoff_timing/liberty OUT_FILE=$(2) SYNC_MIN_PS=250 SYNC_CLOCK=clk_core \
    openroad -no_init -no_splash -exit scripts/sync_resolution.tcl

rfe18_1600_sync_resolution: rfe18_1600_margins
	@$(call r22_sync,$(R22_FUNC_SDC),$(R22_DIR)/sync_resolution.tsv) > $(R22_DIR)/sync_resolution.log 2>&1 \
	    || { grep -E ' sync  |^Error' $(R22_DIR)/sync_resolution.log; exit 1; }
	@grep ' sync  ' $(R22_DIR)/sync_resolution.log

# A core period that leaves the synchronizers under the bound must fail.
rfe18_1600_sync_resolution_case: rfe18_1600_margins
	@if $(call r22_sync,tests/cases/sync_short_period.sdc,$(R22_DIR)/sync_case.tsv) > $(R22_DIR)/sync_case.log 2>&1; then \
	    echo "sync_short_period: the check passed synchronizers under the bound"; exit 1; \
	else grep -E '^FAIL' $(R22_DIR)/sync_case.log; echo "sync_short_period: failed as it must"; fi

# The bench's mark stimulus check and clk_ring phase sweep on bad inputs.
# The bench is built as patched, where test=hold at 0.625 ns with seed 1 and
# test=reset_meet pass, and with tests/cases/bench_marks_bad.patch, which
# puts back the old servo-field stimulus and holds clk_ring at one phase, so
# that both runs must fail on the new checks.
R22_BENCH_CASE := $(R22_DIR)/cases/bench
R22_BENCH_TB   := $(addprefix tb/,rfe_model.sv rfe_tb_channel.sv rfe_tb_ring.sv rfe_tb.sv)
R22_HOLD_RUN   := +verilator+seed+1 +test=hold +period_ns=0.625
R22_MEET_RUN   := +test=reset_meet +verilator+rand+reset+2 +verilator+seed+7 +period_ns=0.625

# r22_bench_build FOLDER,PATCH: the bench of release 2.2's sources, with PATCH if given
define r22_bench_build
	rm -rf $(1) && mkdir -p $(1)
	cp -r $(R22_OUT)/src/tb $(R22_OUT)/src/rtl $(1)/
	$(if $(2),patch -p1 -s -d $(1) < $(2))
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(XSIM_SEQ) > $(1)/seq_cells.v
	cd $(1) && $(BENCH_BUILD_CMD) --Mdir obj --top-module rfe_tb -o bench -Itb -Irtl seq_cells.v \
	    $(addprefix $(CURDIR)/,$(sort $(wildcard models/*.sv))) $$(ls rtl/*.sv | LC_ALL=C sort) $(R22_BENCH_TB) \
	    > build.log 2>&1 || { tail -20 build.log; exit 1; }
endef

rfe18_1600_bench_case: $(R22_SOURCES) tests/cases/bench_marks_bad.patch
	$(call r22_bench_build,$(R22_BENCH_CASE)/good)
	$(call r22_bench_build,$(R22_BENCH_CASE)/bad,$(CURDIR)/tests/cases/bench_marks_bad.patch)
	cd $(R22_BENCH_CASE)/good && ./obj/bench $(R22_HOLD_RUN) > hold.log 2>&1; ./obj/bench $(R22_MEET_RUN) > meet.log 2>&1; true
	cd $(R22_BENCH_CASE)/bad && ./obj/bench $(R22_HOLD_RUN) > hold.log 2>&1; ./obj/bench $(R22_MEET_RUN) > meet.log 2>&1; true
	@cd $(R22_BENCH_CASE) && for run in good/hold good/meet; do \
	    grep -q '^BENCH PASS' $$run.log && ! grep -q 'BENCH FAIL\|BENCH ERROR' $$run.log \
	    || { grep 'BENCH' $$run.log | head; echo "bench_marks: $$run did not pass"; exit 1; }; done
	@cd $(R22_BENCH_CASE) && grep -q '^BENCH FAIL' bad/hold.log && grep 'stimulus: wedge .* of test hold, .* under the margin' bad/hold.log \
	    || { echo "bench_marks_bad: the stimulus check passed the old stimulus"; exit 1; }
	@cd $(R22_BENCH_CASE) && grep -q '^BENCH FAIL' bad/meet.log && grep 'clk_ring phases leave a gap' bad/meet.log \
	    || { echo "bench_marks_bad: the phase coverage check passed a held clk_ring phase"; exit 1; }
	@echo "bench_marks_bad: failed as it must"

.PHONY: rfe18_1600_vt_units rfe18_1600_vt_units_case rfe18_1600_fence_fill rfe18_1600_fence_fill_case \
        rfe18_1600_sync_resolution rfe18_1600_sync_resolution_case rfe18_1600_bench_case

# CI: the bench with mutants and coverage, the flow through detailed routing
# with the route check, the early check and the netlist's equivalence. The
# hand-off and its views are left to the release.
rfe18_1600_ci: rfe18_1600_signoff_ci rfe18_1600_check_route rfe18_1600_early rfe18_1600_equiv

include tools/equiv_rfe18_1600.mk

# Pictures of release 2.2's final layout in runs/
R22_PICTURES := runs/rfe18_1600_placement.png runs/rfe18_1600_density.png runs/rfe18_1600_routed.png

runs/rfe18_1600_%.png: $(R22_OUT)/final.def flow/pictures.py
	@$(PICTURE_PYTHON) flow/pictures.py $* $< $@ $(addprefix --lef ,$(PICTURE_LEFS)) \
	    > $(R22_DIR)/$*_png.log 2>&1 || { tail -20 $(R22_DIR)/$*_png.log; exit 1; }
	@grep -E '^(pictures|$*):' $(R22_DIR)/$*_png.log

.PHONY: rfe18_1600_pictures
rfe18_1600_pictures: rfe18_1600_final $(R22_PICTURES)
all: rfe18_1600_pictures

# =============================================================================
# Trial and margins by stage
# =============================================================================

# Trial (run 030): release 2.1's netlist as it is, laid out on release 2.1's
# floorplan against the speed grade's constraints, in a build folder of its
# own. rfe18_1600_trial_STAGE runs the released stage on that netlist.
R22_TRIAL_DIR := $(BUILD)/rfe18_1600_trial

R22_TRIAL_VARS = BUILD=$(R22_TRIAL_DIR) \
                 FLOW_CONFIGS="flow/config.mk rfe18/config.mk rfe18_power/config.mk rfe18_1600/trial_config.mk" \
                 RELEASE_DIR=$(R22_TRIAL_DIR)/rfe MARGINS_DEF=$(R22_TRIAL_DIR)/rfe/final.def \
                 MARGINS_SIGNOFF=$(R22_TRIAL_DIR)/signoff_timing MARGINS_DIR=$(R22_TRIAL_DIR)/margins \
                 MARGINS_TABLE=$(R22_TRIAL_DIR)/path_groups.rst MARGINS_SIGNOFF_FLAGS="-D build=rfe18_1600_trial" \
                 CLOCK_DIR=$(R22_TRIAL_DIR)/clock

rfe18_1600_trial_%: rfe18_power_synth $(R22_SOURCES)
	@mkdir -p $(R22_TRIAL_DIR)/rfe
	cmp -s $(R21_OUT)/synth.v $(R22_TRIAL_DIR)/rfe/synth.v || cp $(R21_OUT)/synth.v $(R22_TRIAL_DIR)/rfe/synth.v
	+$(R22_MAKE) $(R22_TRIAL_VARS) -o $(R22_TRIAL_DIR)/rfe/synth.v $*

.PHONY: rfe18_1600_trial_netlist
rfe18_1600_trial_netlist: rfe18_1600_trial_final
	+$(R22_MAKE) $(R22_TRIAL_VARS) -o $(R22_TRIAL_DIR)/rfe/synth.v $(R22_TRIAL_DIR)/rfe/final.v

# Margins by path group of a stage's database: setup at SS and hold at FF,
# with ideal clocks before the tree and propagated ones after it, and the
# worst paths of each group. STAGE_BUILD names the build folder.
STAGE_BUILD  ?= $(R22_DIR)
STAGE_LIST   ?= 3_place 4_cts 5_route
STAGE_GROUPS  = $(STAGE_BUILD)/stage_groups
STAGE_LIBERTY ?= $(R21_DIR)/signoff_timing/liberty

stage_groups_session = MODE=func CORNER=$(2) SDC_FILE=$(R22_FUNC_SDC) \
    STAGE_ODB=$(STAGE_BUILD)/flow/results/asap7/rfe/base/$(1).odb \
    STAGE_CLOCKS=$(if $(filter 3_place,$(1)),ideal,propagated) LIBERTY_COPIES=$(STAGE_LIBERTY) \
    TSV_FILE=$(STAGE_GROUPS)/$(1)_$(2).tsv REPORT_FILE=$(STAGE_GROUPS)/$(1)_$(2).rpt \
    AFE_FILE=$(STAGE_GROUPS)/$(1)_$(2).afe GROUP_PATHS_FILE=$(STAGE_GROUPS)/$(1)_$(2).paths \
    $(LAYOUT_CMD) scripts/path_groups.tcl > $(STAGE_GROUPS)/$(1)_$(2).log 2>&1 \
    || { grep -E '^Error|^FAIL' $(STAGE_GROUPS)/$(1)_$(2).log; exit 1; }

.PHONY: rfe18_1600_stage_groups
stage_groups_stage = $(patsubst %_SS,%,$(patsubst %_FF,%,$(1)))

$(STAGE_GROUPS)/%.tsv: FORCE
	@mkdir -p $(@D)
	@$(call stage_groups_session,$(call stage_groups_stage,$*),$(lastword $(subst _, ,$*)))

rfe18_1600_stage_groups: $(foreach stage,$(STAGE_LIST),$(STAGE_GROUPS)/$(stage)_SS.tsv $(STAGE_GROUPS)/$(stage)_FF.tsv)
	python3 scripts/stage_groups.py $(foreach stage,$(STAGE_LIST),$(stage)=$(STAGE_GROUPS)/$(stage)) \
	    --output $(STAGE_GROUPS)/table.rst
