# =============================================================================
# clock.mk : clock insertion and port-register skew check
# =============================================================================

CLOCK_DEF     ?= build/rfe/final.def
CLOCK_DIR     ?= build/clock
CLOCK_NOTES   ?= doc/integration.rst
CLOCK_CONFIGURATION ?= rfe
CLOCK_SDC     ?= $(or $(FUNC_SDC),constraints/rfe_func.sdc)
CLOCK_THREADS := 2
CLOCK_CASES   := tests/cases

CLOCK_ARRIVALS = DEF_FILE=$(CLOCK_DEF) SPEF_FILE=$(CLOCK_DIR)/rfe.spef SDC_FILE=$(CLOCK_SDC) \
                 openroad -no_init -exit -threads $(CLOCK_THREADS) scripts/clock_arrivals.tcl

.PHONY: check_clock check_clock_cases

# =============================================================================
# Register arrivals per corner
# =============================================================================

# The SS session extracts the parasitics that the FF session reads.
$(CLOCK_DIR)/arrivals_ss.csv $(CLOCK_DIR)/rfe.spef &: $(CLOCK_DEF) $(CLOCK_SDC) scripts/clock_arrivals.tcl
	@mkdir -p $(CLOCK_DIR)
	rm -f $(CLOCK_DIR)/rfe.spef
	CORNER=SS CSV_FILE=$(CLOCK_DIR)/arrivals_ss.csv $(CLOCK_ARRIVALS) > $(CLOCK_DIR)/arrivals_ss.log 2>&1 \
	    || { tail -20 $(CLOCK_DIR)/arrivals_ss.log; exit 1; }
	@grep -E 'flip-flops|reach no flip-flop' $(CLOCK_DIR)/arrivals_ss.log

$(CLOCK_DIR)/arrivals_ff.csv: $(CLOCK_DIR)/rfe.spef $(CLOCK_SDC) scripts/clock_arrivals.tcl
	CORNER=FF CSV_FILE=$@ $(CLOCK_ARRIVALS) > $(CLOCK_DIR)/arrivals_ff.log 2>&1 \
	    || { tail -20 $(CLOCK_DIR)/arrivals_ff.log; exit 1; }
	@grep -E 'flip-flops|reach no flip-flop' $(CLOCK_DIR)/arrivals_ff.log

# =============================================================================
# Checks
# =============================================================================

# Mean register arrival against the published insertion, and port registers
# against that mean
check_clock: $(CLOCK_DIR)/arrivals_ss.csv $(CLOCK_DIR)/arrivals_ff.csv
	python3 scripts/check_clock.py --configuration $(CLOCK_CONFIGURATION) $(CLOCK_CHECK_FLAGS) $(CLOCK_NOTES) $^

# clock_case NAME NOTES SS_CSV FF_CSV PATTERN: the check must fail on exactly
# one line, and that line must match PATTERN.
define clock_case
	@output=$$(python3 scripts/check_clock.py $(2) $(3) $(4)); status=$$?; \
	failures=$$(printf '%s\n' "$$output" | grep '^FAIL'); \
	if [ $$status -eq 0 ]; then \
	    echo "$(1): the check passed a bad input"; exit 1; \
	elif [ $$(printf '%s\n' "$$failures" | wc -l) -ne 1 ] || ! printf '%s\n' "$$failures" | grep -q '$(5)'; then \
	    printf '%s\n' "$$output"; echo "$(1): the check failed for another reason"; exit 1; \
	else printf '%s\n' "$$failures"; echo "$(1): failed as it must"; fi
endef

# Matching inputs must pass, so that each bad input below fails for its own fault.
check_clock_cases:
	@python3 scripts/check_clock.py $(CLOCK_CASES)/clock_notes.rst $(CLOCK_CASES)/clock_ss.csv \
	    $(CLOCK_CASES)/clock_ff.csv > /dev/null \
	    || { echo "clock cases: the matching inputs failed"; exit 1; }
	@python3 scripts/check_clock.py --configuration rfe $(CLOCK_CASES)/clock_notes_configs.rst $(CLOCK_CASES)/clock_ss.csv \
	    $(CLOCK_CASES)/clock_ff.csv > /dev/null \
	    || { echo "clock cases: the matching rows of configuration rfe failed"; exit 1; }
	$(call clock_case,clock_other_configuration,--configuration rfe18 $(CLOCK_CASES)/clock_notes_configs.rst,\
	    $(CLOCK_CASES)/clock_ss.csv,$(CLOCK_CASES)/clock_ff.csv,^FAIL insertion   clk_core SS)
	$(call clock_case,clock_no_configuration,--configuration rfe20 $(CLOCK_CASES)/clock_notes_configs.rst,\
	    $(CLOCK_CASES)/clock_ss.csv,$(CLOCK_CASES)/clock_ff.csv,^FAIL input .*no rows for rfe20)
	$(call clock_case,clock_port_off,$(CLOCK_CASES)/clock_notes.rst,$(CLOCK_CASES)/clock_port_off_ss.csv,\
	    $(CLOCK_CASES)/clock_ff.csv,^FAIL port spread clk_core SS: .* 1 beyond 30 ps)
	$(call clock_case,clock_notes_off,$(CLOCK_CASES)/clock_notes_off.rst,$(CLOCK_CASES)/clock_ss.csv,\
	    $(CLOCK_CASES)/clock_ff.csv,^FAIL insertion   clk_core FF)
	$(call clock_case,clock_notes_broken,$(CLOCK_CASES)/clock_notes_broken.rst,$(CLOCK_CASES)/clock_ss.csv,\
	    $(CLOCK_CASES)/clock_ff.csv,^FAIL input .*unparsed insertion FF)
	$(call clock_case,clock_no_table,/dev/null,$(CLOCK_CASES)/clock_ss.csv,\
	    $(CLOCK_CASES)/clock_ff.csv,^FAIL input .*no insertion table)
	@# clock_afe_early_ss.csv is clock_ss.csv with the AFE input registers 6 ps earlier
	$(call clock_case,clock_afe_early,--afe-offset -1.0 -1.0 $(CLOCK_CASES)/clock_notes.rst,$(CLOCK_CASES)/clock_afe_early_ss.csv,\
	    $(CLOCK_CASES)/clock_ff.csv,^FAIL afe offset  clk_core SS)

# =============================================================================
# Macro clock pins
# =============================================================================

# Arrival at each macro clock pin beside those of the flip-flops that feed
# and read the macro, on the parasitics of the register arrivals
.PHONY: macro_arrivals

$(CLOCK_DIR)/macros_%.csv: $(CLOCK_DIR)/rfe.spef $(CLOCK_SDC) scripts/clock_arrivals.tcl
	CORNER=$$(echo $* | tr a-z A-Z) CSV_FILE=$(CLOCK_DIR)/macros_flops_$*.csv MACRO_CSV_FILE=$@ \
	    $(CLOCK_ARRIVALS) > $(CLOCK_DIR)/macros_$*.log 2>&1 || { tail -20 $(CLOCK_DIR)/macros_$*.log; exit 1; }
	@grep -E '^macros:' $(CLOCK_DIR)/macros_$*.log

macro_arrivals: $(CLOCK_DIR)/macros_ss.csv $(CLOCK_DIR)/macros_ff.csv
	@for corner in ss ff; do echo "$$corner"; column -s, -t $(CLOCK_DIR)/macros_$$corner.csv; done
