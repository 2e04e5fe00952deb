# =============================================================================
# Makefile : rfe build from RTL to layout
# =============================================================================

include tools/tools.mk

SHELL        := /bin/bash
BUILD        := build
EQ_TAPS      ?= 20
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACROS       := fakeram_256x64 fakeregfile_128x64

# Constraints: the layout's (scan enable free) and the two sign-off modes'.
# A speed grade names its own.
FLOW_SDC  ?= constraints/rfe_flow.sdc
FUNC_SDC  ?= constraints/rfe_func.sdc
SHIFT_SDC ?= constraints/rfe_shift.sdc

# Margins of the last repair on extracted wires, in ps, and the files
# besides the scripts that a configuration's repair reads
ECO_SETUP_MARGIN ?= 3
ECO_HOLD_MARGIN  ?= 3
ECO_INPUTS       ?=

# Flow folders
FLOW_WORK    := $(CURDIR)/$(BUILD)/flow
RESULTS      := $(FLOW_WORK)/results/asap7/rfe/base
REPORTS      := $(FLOW_WORK)/reports/asap7/rfe/base
OUT          := $(BUILD)/rfe

# Release 1.x is laid out from the patched copy of the sources
# (eco/eco.mk), whose RTL list is made before the rest is read. A derivative
# names its own RTL.
ifeq ($(origin RTL),undefined)
include $(BUILD)/rfe/src/rtl.mk
endif

# The layout that is signed off and handed over
RELEASE_DIR     := $(OUT)
RELEASE_RESULTS := $(RESULTS)
# Layout settings: flow/config.mk for release 1.x; a derivative names its own
# file last, which reads flow/config.mk and changes what differs.
FLOW_CONFIGS ?= flow/config.mk
FLOW_SCRIPTS ?=
FLOW_MAKE     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/$(lastword $(FLOW_CONFIGS)) WORK_HOME=$(FLOW_WORK) EQ_TAPS=$(EQ_TAPS) \
                RFE_NETLIST=$(CURDIR)/$(OUT)/synth.v $(LAYOUT_VARS)

.PHONY: all synth floorplan place cts route eco final check_floorplan check_floorplan_cases early clean FORCE
all: final handoff

# =============================================================================
# Content stamps
# =============================================================================

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on new content and never on a new date.
define stamp
$(BUILD)/stamps/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

CONSTRAINTS  ?= $(wildcard constraints/*.sdc)
FLOW_COMMON  := $(FLOW_CONFIGS) flow/layer_rc.tcl tools/tools.mk $(FLOW_SCRIPTS)
FLOORPLAN_IN := flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_IN     := flow/place_rows.tcl flow/scan_stitch.tcl flow/pins.tcl flow/place.tcl flow/place_post.tcl flow/spares.tcl flow/place_repair.tcl \
                flow/lef_pins.tcl flow/place_keep_pins.tcl
CTS_IN       := flow/cts.tcl flow/post_cts.tcl

$(eval $(call stamp,synth,$(RTL) tools/synth.tcl tools/tools.mk $(CONSTRAINTS),EQ_TAPS=$(EQ_TAPS)))
$(eval $(call stamp,floorplan,$(OUT)/synth.v $(CONSTRAINTS) $(FLOW_COMMON) $(FLOORPLAN_IN),EQ_TAPS=$(EQ_TAPS)))
$(eval $(call stamp,place,$(OUT)/floorplan.def $(FLOW_COMMON) $(PLACE_IN)))
$(eval $(call stamp,cts,$(OUT)/placed.def $(FLOW_COMMON) $(CTS_IN)))
$(eval $(call stamp,route,$(OUT)/cts.def $(FLOW_COMMON)))
$(eval $(call stamp,eco,$(OUT)/routed.def $(FLOW_COMMON) flow/eco.tcl flow/eco_afe_hold.tcl flow/eco_vt.tcl $(ECO_INPUTS) $(CONSTRAINTS)))
$(eval $(call stamp,final,$(OUT)/eco.def $(FLOW_COMMON)))

# =============================================================================
# Synthesis
# =============================================================================

synth: $(OUT)/synth.v

$(OUT)/synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(@D)
	rm -rf $(OUT)/synth_stages
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_MACROS="$(MACROS)" SYNTH_SOURCES="$(RTL)" \
	SYNTH_SDC=$(FLOW_SDC) SYNTH_NETLIST=$@.tmp SYNTH_STAGES=$(OUT)/synth_stages \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) EQ_TAPS=$(EQ_TAPS) \
	$(SYNTH_CMD) > $(OUT)/synth.log 2>&1 || { tail -30 $(OUT)/synth.log; exit 1; }
	mv $@.tmp $@
	@grep -E 'FLOW-040|^cells|^area|worst slack' $(OUT)/synth.log

# =============================================================================
# Layout stages
# =============================================================================

# stage_def ODB NAME: writes a stage's database as DEF, which openroad and
# sign-off read.
define stage_def
	@mkdir -p $(OUT)
	ODB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(CURDIR)/$(OUT)/$(2).def $(LAYOUT_CMD) flow/write_def.tcl > $(OUT)/$(2).def.log 2>&1
endef

floorplan: $(OUT)/floorplan.def

$(OUT)/floorplan.def: $(BUILD)/stamps/floorplan
	$(FLOW_MAKE) clean_synth clean_floorplan
	$(FLOW_MAKE) do-yosys do-1_synth do-floorplan
	$(call stage_def,2_floorplan,floorplan)

place: $(OUT)/placed.def $(OUT)/placed.png

$(OUT)/placed.def: $(BUILD)/stamps/place
	$(FLOW_MAKE) clean_place
	$(FLOW_MAKE) do-place
	$(call stage_def,3_place,placed)
	STAGE_ODB=$(RESULTS)/3_place.odb REPORT=$(REPORTS)/3_place_timing.rpt STAGE_SDC=$(FUNC_SDC) \
	$(LAYOUT_CMD) flow/report_timing.tcl > $(REPORTS)/3_place_timing.log 2>&1
	@grep -E '^(wns|tns|worst)' $(REPORTS)/3_place_timing.rpt || true

$(OUT)/placed.png: $(OUT)/placed.def flow/picture.tcl
	DEF_FILE=$(CURDIR)/$< IMAGE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $@.log 2>&1

cts: $(OUT)/cts.def

$(OUT)/cts.def: $(BUILD)/stamps/cts
	$(FLOW_MAKE) do-cts
	$(call stage_def,4_cts,cts)

route: $(OUT)/routed.def

$(OUT)/routed.def: $(BUILD)/stamps/route
	$(FLOW_MAKE) do-route
	$(call stage_def,5_route,routed)

eco: $(OUT)/eco.def

# The last timing repair, on extracted wires, reads the routed and filled
# database and writes the one that the final stage reads.
$(OUT)/eco.def: $(BUILD)/stamps/eco
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    RFE_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) RFE_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) > /dev/null
	@grep -E '^eco' $(FLOW_WORK)/logs/asap7/rfe/base/5_4_eco.log
	$(call stage_def,5_route,eco)

final: $(OUT)/final.def

$(OUT)/final.def: $(BUILD)/stamps/final
	$(FLOW_MAKE) do-final do-gds
	$(call stage_def,6_final,final)
	cp $(RESULTS)/6_final.gds $(OUT)/final.gds

# =============================================================================
# Checks
# =============================================================================

CHECK_FLOORPLAN = openroad -no_init -exit scripts/check_floorplan.tcl

# The pins of the layout are those of the committed abstract.
PIN_REFERENCE_LEF ?= views/rfe.lef

check_floorplan: $(OUT)/placed.def
	DEF_FILE=$< $(if $(PIN_REFERENCE_LEF),PIN_REFERENCE_LEF=$(PIN_REFERENCE_LEF)) $(CHECK_FLOORPLAN)

# A placed design with a moved pin must fail the check.
check_floorplan_cases: $(OUT)/placed.def
	@mkdir -p $(BUILD)/cases
	DEF_FILE=$< BAD_DEF=$(BUILD)/cases/moved_pin.def openroad -no_init -exit tests/cases/moved_pin.tcl \
	    > $(BUILD)/cases/moved_pin.log 2>&1
	@if DEF_FILE=$(BUILD)/cases/moved_pin.def $(if $(PIN_REFERENCE_LEF),PIN_REFERENCE_LEF=$(PIN_REFERENCE_LEF)) \
	        $(CHECK_FLOORPLAN) > $(BUILD)/cases/moved_pin.check 2>&1; then \
	    echo "moved_pin: the check passed a layout with a moved pin"; exit 1; \
	else grep '^FAIL' $(BUILD)/cases/moved_pin.check; echo "moved_pin: failed as it must"; fi

# Final netlist against the RTL
include tools/equiv.mk

equiv: $(EQUIV_MERGED) $(EQUIV_REF)
	$(EQUIV_CHECK) $(EQUIV_MERGED) $(EQUIV_DIR)/final

# Constraints and taps of the placed design against the sign-off limits
early: $(OUT)/placed.def
	signoff run signoff/rfe_release.toml --early $< --out $(BUILD)/signoff_early

clean:
	rm -rf $(OUT) $(FLOW_WORK) $(BUILD)/stamps $(BUILD)/cases $(BUILD)/signoff_early $(CLOCK_DIR) $(HANDOFF_DIR) \
	    $(BUILD)/eco $(BUILD)/signoff_parasitics $(HANDOFF_SIGNOFF) \
	    $(BUILD)/signoff_views

# =============================================================================
# Routed design and continuous integration
# =============================================================================

ROUTE_JSON = $(FLOW_WORK)/logs/asap7/rfe/base/5_2_route.json

ECO_LOG    = $(FLOW_WORK)/logs/asap7/rfe/base/5_4_eco.log

# Router markers and negative slack fail unless tb/pending lists them.
# Each ECO step stops on a router marker itself and logs its slack.
check_route: $(OUT)/final.def
	python3 scripts/check_route.py $(ROUTE_JSON) $(ECO_LOG) tb/pending

# Three markers and a negative slack must fail the check.
check_route_cases:
	@if python3 scripts/check_route.py tests/cases/route_markers.json tests/cases/route_slack.log /dev/null; then \
	    echo "route cases: the check passed markers and negative slack"; exit 1; \
	else echo "route cases: failed as it must"; fi

# Release 1.x's sources, as patched, and their bench
signoff_ci: sources
	signoff run signoff/rfe_release.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_ci

# SLVT share of the placed cells against the specification's 35%
# A configuration may hold its share lower (VT_LIMIT, in percent).
check_vt: $(RELEASE_DIR)/final.def
	python3 scripts/check_vt.py $< $(if $(VT_LIMIT),--limit $(VT_LIMIT))

# A layout of mostly SLVT cells must fail the check.
check_vt_cases:
	@if python3 scripts/check_vt.py tests/cases/vt_heavy.def $(if $(VT_LIMIT),--limit $(VT_LIMIT)); then \
	    echo "vt case: the check passed a layout over the SLVT limit"; exit 1; \
	else echo "vt case: failed as it must"; fi

ci_release: final check_floorplan check_route check_vt check_clock check_bumps scan_sim xsim early equiv handoff \
    views_rebuilt handoff_top

# Release 1.x's bench, the speed grade's share and the mutant proof read no
# layout, so they run beside the rest, each flow on its own eight threads,
# to keep CI near 30 minutes. The speed grade's share runs its bench with
# mutants and coverage at 0.625 ns on the RTL that release 2.1 shares. The
# patched sources, which both parts read, are made first. The side's output
# follows once both parts have ended. The two rfe18 configurations at 1.5
# GHz are laid out only by make release.
ci_side: signoff_ci rfe18_1600_ci mutant_proof

ci: sources
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory ci_side > $(BUILD)/ci_side.log 2>&1 & side=$$!; \
	$(MAKE) --no-print-directory ci_release; release=$$?; \
	wait $$side; status=$$?; \
	echo "==== make ci_side (signoff_ci rfe18_1600_ci mutant_proof)"; cat $(BUILD)/ci_side.log; \
	echo "ci: ci_release exit $$release, ci_side exit $$status"; \
	test $$release -eq 0 -a $$status -eq 0

OWN_CHECKS = check_floorplan check_route check_vt check_clock check_bumps scan_sim xsim equiv handoff_top mutant_proof

# Each own check on a bad input, which must fail. CI leaves them out to keep
# to its time, and the whole sign-off and the release run them.
CASES = check_floorplan_cases check_route_cases check_vt_cases check_clock_cases check_bumps_case scan_sim_case \
        xsim_case equiv_case handoff_cases handoff_top_cases marks_case

cases: $(CASES)

# The whole sign-off of release 1.x with its own checks and bad inputs, then
# that of each rfe18 configuration with its own checks, outside CI
signoff: final handoff
	signoff run signoff/rfe_release.toml --out $(BUILD)/signoff_release
	$(MAKE) --no-print-directory $(OWN_CHECKS) $(CASES)
	$(MAKE) --no-print-directory rfe18_signoff
	$(MAKE) --no-print-directory rfe18_power_signoff
	$(MAKE) --no-print-directory rfe18_1600_signoff

# Every configuration from synthesis to its hand-off views, its sign-off
# under the release bars, its own checks and their bad inputs, and then the
# four layouts against the sums of their signed-off runs. The configurations
# share no result, so two run side by side once the patched sources that
# all read are made, and their output follows.
RELEASE_PARTS := release_1 rfe18_release rfe18_power_release rfe18_1600_release

release: sources rfe18_sources rfe18_power_sources rfe18_1600_sources
	@mkdir -p $(BUILD)
	@status=0; \
	for pair in "release_1 rfe18_1600_release" "rfe18_release rfe18_power_release"; do \
	    set -- $$pair; \
	    $(MAKE) --no-print-directory $$1 > $(BUILD)/$$1.log 2>&1 & first=$$!; \
	    $(MAKE) --no-print-directory $$2 > $(BUILD)/$$2.log 2>&1 & second=$$!; \
	    wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
	    echo "==== make $$1 (exit $$first_status)"; cat $(BUILD)/$$1.log; \
	    echo "==== make $$2 (exit $$second_status)"; cat $(BUILD)/$$2.log; \
	    test $$first_status -eq 0 -a $$second_status -eq 0 || status=1; \
	done; \
	$(MAKE) --no-print-directory check_layouts check_layouts_case || status=1; \
	echo "release: exit $$status"; exit $$status

# Release 1.x under the release bars, with its own checks and bad inputs
release_1: final handoff
	signoff run signoff/rfe_release.toml --release --out $(BUILD)/signoff_release_bars
	$(MAKE) --no-print-directory $(OWN_CHECKS) $(CASES)

.PHONY: check_route check_route_cases check_vt check_vt_cases signoff_ci ci ci_release ci_side cases signoff release \
        release_1

# Pictures of the release layout for the README and runs/
PICTURE_DEF := $(RELEASE_DIR)/final.def
include flow/pictures.mk

# =============================================================================
# Scan shift simulation
# =============================================================================

SCAN_DIR     := $(BUILD)/scan
SCAN_CELLS   := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020, \
                  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)
SCAN_THREADS := 4
VERILATOR    ?= verilator

# scan_run NETLIST FOLDER: builds and runs the shift testbench on a netlist
# against the chain table of the release netlist. The kit's models exist for
# the RVT cells only, so the LVT and SLVT ones are renamed copies.
define scan_run
	@mkdir -p $(2)/cells
	python3 tests/scan/scan_chains.py $(RELEASE_DIR)/final.v $(2)/scan_chains.svh > $(2)/scan_chains.log \
	    || { cat $(2)/scan_chains.log; exit 1; }
	for vt in L R SL; do for file in $(SCAN_CELLS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(2)/cells/$$vt.$$(basename $$file); done; done
	$(VERILATOR) --binary --timing -j $(SCAN_THREADS) --top-module rfe_scan_tb --Mdir $(2)/obj \
	    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -I$(2) \
	    tests/scan/scan_cells.v $(2)/cells/*.v models/*.sv $(1) tests/scan/rfe_scan_tb.sv > $(2)/build.log 2>&1 \
	    || { tail -30 $(2)/build.log; exit 1; }
	$(2)/obj/Vrfe_scan_tb +verilator+rand+reset+2 +verilator+seed+1 > $(2)/sim.log 2>&1 \
	    || { grep -E '^chain|scan shift|Error|error' $(2)/sim.log | tail -40; exit 1; }
endef

scan_sim: $(RELEASE_DIR)/final.v
	$(call scan_run,$(RELEASE_DIR)/final.v,$(SCAN_DIR)/release)
	@grep -E '^chain|^scan shift' $(SCAN_DIR)/release/sim.log

# The final netlist with the scan inputs of two flip-flops swapped must fail.
scan_sim_case: $(RELEASE_DIR)/final.v
	@mkdir -p $(SCAN_DIR)/case
	python3 tests/cases/scan_swap.py $(RELEASE_DIR)/final.v $(SCAN_DIR)/case/scan_swap.v
	@if $(MAKE) --no-print-directory scan_run_case > $(SCAN_DIR)/case/run.log 2>&1; then \
	    echo "scan_swap: the shift test passed a netlist with swapped scan inputs"; exit 1; \
	elif ! grep -q 'chains failed' $(SCAN_DIR)/case/sim.log; then \
	    tail -20 $(SCAN_DIR)/case/run.log; echo "scan_swap: the shift test did not run"; exit 1; \
	else grep -E 'chains failed' $(SCAN_DIR)/case/sim.log; echo "scan_swap: failed as it must"; fi

scan_run_case:
	$(call scan_run,$(SCAN_DIR)/case/scan_swap.v,$(SCAN_DIR)/case)

.PHONY: scan_sim scan_sim_case scan_run_case

# =============================================================================
# Four-state reset simulation
# =============================================================================

XSIM_DIR     := $(BUILD)/xsim
XSIM_SOURCES  = $(sort $(wildcard models/*.sv)) $(1) tests/xsim/rfe_reset_tb.sv
XSIM_SEQ     := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# xsim_run RTL FOLDER: the top from an all-X start through both resets. The
# RTL's clock gate is an LVT cell, so the kit's RVT model is renamed.
define xsim_run
	@mkdir -p $(2)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(XSIM_SEQ) > $(2)/seq_cells.v
	cd $(2) && $(XSIM_CMD) --top rfe_reset_tb -G EQ_TAPS=$(EQ_TAPS) seq_cells.v \
	    $(addprefix $(CURDIR)/,$(call XSIM_SOURCES,$(1))) > sim.log 2>&1 \
	    || { grep -E 'reset|unknown|rror' sim.log | tail -20; exit 1; }
endef

xsim: $(RELEASE_DIR)/src/design.json
	$(call xsim_run,$(sort $(wildcard $(RELEASE_DIR)/src/rtl/*.sv)),$(XSIM_DIR)/release)
	@grep -E '^reset' $(XSIM_DIR)/release/sim.log

# The RTL with det_valid left out of the core reset must fail.
XSIM_CASE_SOURCE ?= $(BUILD)/rfe/src/rtl/rfe_eq_decision.sv
XSIM_CASE_RTL     = $(patsubst $(XSIM_CASE_SOURCE),$(XSIM_DIR)/case/rfe_eq_decision.sv,$(RTL))

xsim_case:
	@mkdir -p $(XSIM_DIR)/case
	bash tests/cases/det_valid_no_reset.sh $(XSIM_CASE_SOURCE) $(XSIM_DIR)/case/rfe_eq_decision.sv
	@if $(MAKE) --no-print-directory xsim_run_case > $(XSIM_DIR)/case/run.log 2>&1; then \
	    echo "det_valid_no_reset: the reset check passed det_valid without reset"; exit 1; \
	elif ! grep -q 'control outputs unknown after reset' $(XSIM_DIR)/case/sim.log; then \
	    tail -20 $(XSIM_DIR)/case/run.log; echo "det_valid_no_reset: the reset check did not run"; exit 1; \
	else grep -E '^reset' $(XSIM_DIR)/case/sim.log; echo "det_valid_no_reset: failed as it must"; fi

xsim_run_case:
	$(call xsim_run,$(XSIM_CASE_RTL),$(XSIM_DIR)/case)

.PHONY: xsim xsim_case xsim_run_case

# =============================================================================
# Clock check and hand-off views
# =============================================================================

# The views are made from the final stage's database, netlist and layout.
CLOCK_DEF       := $(RELEASE_DIR)/final.def
HANDOFF_ODB     := $(RELEASE_RESULTS)/6_final.odb
HANDOFF_DEF     := $(RELEASE_DIR)/final.def
HANDOFF_NETLIST := $(RELEASE_DIR)/final.v
HANDOFF_GDS     := $(RELEASE_DIR)/final.gds
HANDOFF_SIGNOFF := $(BUILD)/signoff_parasitics_release
HANDOFF_CONFIG  ?= signoff/rfe_release.toml
# Sign-off's extraction is handed over, and the timing views are written on it
HANDOFF_SPEF_COPY    ?= $(HANDOFF_SIGNOFF)/parasitics/SS.spef
HANDOFF_LIBERTY_SPEF ?= $(HANDOFF_DIR)/rfe.spef
include scripts/clock.mk
include scripts/power_sources.mk
include flow/handoff.mk
include scripts/mutant_proof.mk
include scripts/margins.mk
include eco/eco.mk

# The hand-off's database and layout come with the final DEF.
$(RESULTS)/6_final.odb: $(OUT)/final.def ;
$(filter-out $(RESULTS)/6_final.odb $(EQUIV_NETLIST),$(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_NETLIST)): $(RELEASE_DIR)/final.def ;

# Sign-off's extraction of the release layout, which is handed over and
# under the timing views and the spare table
$(HANDOFF_SIGNOFF)/parasitics/SS.spef $(HANDOFF_SIGNOFF)/parasitics/FF.spef &: $(RELEASE_DIR)/final.def \
        $(RELEASE_DIR)/src/design.json
	signoff run $(HANDOFF_CONFIG) --only parasitics --out $(HANDOFF_SIGNOFF)

# Committed views in views/ against the ones just built
views_rebuilt: handoff
	signoff run $(HANDOFF_CONFIG) --only rebuilt --out $(BUILD)/signoff_views

.PHONY: views_rebuilt

# =============================================================================
# Derivative rfe18
# =============================================================================

include rfe18/rfe18.mk

# =============================================================================
# rfe18 release 2.1
# =============================================================================

include rfe18_power/rfe18_power.mk

# =============================================================================
# rfe18_1600, the 1.6 GHz speed grade, release 2.2
# =============================================================================

include rfe18_1600/rfe18_1600.mk

# =============================================================================
# Released layouts rebuilt
# =============================================================================

# The four layouts against those of their signed-off runs: DEF and netlist
# byte for byte, GDS apart from the time stamps that it is written with
LAYOUTS_LIST ?= runs/layouts.sha256

define check_layouts
	@status=0; while read -r sum file; do \
	    case "$$sum" in '#'*|'') continue;; esac; \
	    case "$$file" in \
	        *.gds) got=$$(python3 scripts/gds_compare.py --digest "$$file" | cut -d' ' -f1);; \
	        *) got=$$(sha256sum < "$$file" | cut -d' ' -f1);; \
	    esac; \
	    if [ "$$got" = "$$sum" ]; then echo "PASS layout      $$file"; \
	    else echo "FAIL layout      $$file is $$got"; status=1; fi; \
	done < $(1); exit $$status
endef

check_layouts: $(RELEASE_DIR)/final.def $(EQUIV_NETLIST)
	$(call check_layouts,$(LAYOUTS_LIST))

# The sums of a signed-off run's layouts, written into runs/layouts.sha256
LAYOUT_FOLDERS := $(BUILD)/rfe $(BUILD)/rfe18/rfe $(BUILD)/rfe18_power/rfe $(BUILD)/rfe18_1600/rfe

layouts_sums:
	@{ echo '# Layouts of the four configurations from their signed-off runs: SHA-256 of'; \
	   echo '# each DEF and netlist, and of each GDS without its time stamps'; \
	   echo '# (scripts/gds_compare.py --digest). Written by make layouts_sums and'; \
	   echo '# checked by make check_layouts.'; \
	   for dir in $(LAYOUT_FOLDERS); do \
	       for file in $$dir/final.def $$dir/final.v; do echo "$$(sha256sum < $$file | cut -d' ' -f1)  $$file"; done; \
	       echo "$$(python3 scripts/gds_compare.py --digest $$dir/final.gds | cut -d' ' -f1)  $$dir/final.gds"; \
	   done; } > $(LAYOUTS_LIST).tmp
	mv $(LAYOUTS_LIST).tmp $(LAYOUTS_LIST)

# A list with one wrong sum must fail.
check_layouts_case: $(RELEASE_DIR)/final.def $(EQUIV_NETLIST)
	@if $(MAKE) --no-print-directory check_layouts LAYOUTS_LIST=tests/cases/layouts_wrong.sha256 \
	        > $(BUILD)/layouts_case.log 2>&1; then \
	    echo "layouts_wrong: the check passed a wrong sum"; exit 1; \
	else grep '^FAIL' $(BUILD)/layouts_case.log; echo "layouts_wrong: failed as it must"; fi

.PHONY: check_layouts check_layouts_case layouts_sums
