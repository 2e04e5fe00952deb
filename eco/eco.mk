# =============================================================================
# eco.mk : patched copy of the release sources
# =============================================================================

# The RTL and bench of every configuration are the shared sources with the
# patches of review cases RS-9 and RS-6 and their bench cases. Each
# configuration adds its own patches, and the placed servo fields of the
# bench come last.
ECO_RELEASE_PATCHES := eco/rs9_sam_search.patch eco/rs9_bench.patch eco/rs6_core_reset_wait.patch eco/rs6_bench.patch \
                       eco/dv_bench.patch
MARKS_PATCH         := eco/bench_marks.patch
ECO_SOURCES         := design.json $(wildcard rtl/*.sv tb/*.sv models/*.sv)
SOURCE_DIR          := $(BUILD)/rfe/src

.PHONY: sources

# patched_sources FOLDER,PATCHES: a copy of the sources in FOLDER with the
# patches applied and the design file's paths pointing into the copy. Only
# the files whose content changes are replaced, so that an edit of one patch
# does not date every result that reads the copy.
define patched_sources
	rm -rf $(1).new
	mkdir -p $(1).new
	cp -r rtl tb models design.json $(1).new/
	for patch in $(2); do patch -p1 -s -d $(1).new < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|models)/#"$(1)/\1/#' $(1).new/design.json
	mkdir -p $(1)
	cd $(1).new && find . -type f | while read -r file; do cmp -s "$$file" "../src/$$file" \
	    || { mkdir -p "../src/$$(dirname "$$file")" && cp "$$file" "../src/$$file"; } || exit 1; done
	cd $(1) && find . -type f | while read -r file; do [ -e "../src.new/$$file" ] || rm "$$file"; done
	rm -rf $(1).new
endef

# Release 1.x's sources, whose RTL list the Makefile reads. A derivative's
# make names its own RTL and sources.
ifeq ($(origin RTL),undefined)
$(SOURCE_DIR)/design.json: $(ECO_SOURCES) $(ECO_RELEASE_PATCHES) $(MARKS_PATCH) eco/eco.mk
	$(call patched_sources,$(SOURCE_DIR),$(ECO_RELEASE_PATCHES) $(MARKS_PATCH))

$(SOURCE_DIR)/rtl.mk: $(SOURCE_DIR)/design.json
	{ echo 'RTL := \'; ls $(SOURCE_DIR)/rtl/*.sv | LC_ALL=C sort | sed 's/$$/ \\/'; echo; } > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endif

sources: $(SOURCE_DIR)/design.json

# =============================================================================
# Bench stimulus check on a bad input
# =============================================================================

# marks_case TARGET,SOURCES,FOLDER: the bench of a 1.5 GHz configuration's
# sources built by the simulator, as patched and with
# tests/cases/bench_marks_bad.patch (the old servo-field stimulus and a held
# clk_ring phase). test=workload and test=reset_meet must pass on the first,
# and on the second fail on the stimulus check, the count of marks and the
# phase coverage check.
MARKS_TB           := $(addprefix tb/,rfe_model.sv rfe_tb_channel.sv rfe_tb_ring.sv rfe_tb.sv)
MARKS_WORKLOAD_RUN := +verilator+seed+1 +test=workload +period_ns=0.6667
MARKS_MEET_RUN     := +test=reset_meet +verilator+rand+reset+2 +verilator+seed+7 +period_ns=0.6667

# marks_bench FOLDER,SOURCES,PATCH: the bench built and both runs made
define marks_bench
	rm -rf $(1) && mkdir -p $(1)
	cp -r $(2)/tb $(2)/rtl $(1)/
	$(if $(3),patch -p1 -s -d $(1) < $(3))
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(XSIM_SEQ) > $(1)/seq_cells.v
	cd $(1) && $(BENCH_BUILD_CMD) --Mdir obj --top-module rfe_tb -o bench -Itb -Irtl seq_cells.v \
	    $(addprefix $(CURDIR)/,$(sort $(wildcard models/*.sv))) $$$$(ls rtl/*.sv | LC_ALL=C sort) $(MARKS_TB) \
	    > build.log 2>&1 || { tail -20 build.log; exit 1; }
	cd $(1) && ./obj/bench $(MARKS_WORKLOAD_RUN) > workload.log 2>&1; ./obj/bench $(MARKS_MEET_RUN) > meet.log 2>&1; true
endef

define marks_case
$(1): $(2)/design.json tests/cases/bench_marks_bad.patch
	$(call marks_bench,$(3)/good,$(2))
	$(call marks_bench,$(3)/bad,$(2),$(CURDIR)/tests/cases/bench_marks_bad.patch)
	@cd $(3) && for run in good/workload good/meet; do \
	    grep -q '^BENCH PASS' $$$$run.log && ! grep -q 'BENCH FAIL\|BENCH ERROR' $$$$run.log \
	    || { grep 'BENCH' $$$$run.log | head; echo "bench_marks: $$$$run did not pass"; exit 1; }; done
	@cd $(3) && grep -q '^BENCH FAIL' bad/workload.log && grep -m2 'stimulus: wedge .* of test workload' bad/workload.log \
	    && grep 'marks and .* results in 6 servo wedges, expected 6 of each' bad/workload.log \
	    || { echo "bench_marks_bad: the stimulus check passed the old stimulus"; exit 1; }
	@cd $(3) && grep -q '^BENCH FAIL' bad/meet.log && grep 'clk_ring phases leave a gap' bad/meet.log \
	    || { echo "bench_marks_bad: the phase coverage check passed a held clk_ring phase"; exit 1; }
	@echo "bench_marks_bad: failed as it must"

.PHONY: $(1)
endef

$(eval $(call marks_case,marks_case,$(SOURCE_DIR),$(BUILD)/cases/bench))
