# =============================================================================
# margins.mk : margins by path group from sign-off's parasitics
# =============================================================================

MARGINS_DEF     ?= build/rfe/final.def
MARGINS_SIGNOFF ?= build/signoff_timing
MARGINS_DIR     ?= build/margins
MARGINS_TABLE   ?= runs/path_groups.rst
MARGINS_THREADS := 2
MARGINS_CONFIG  ?= signoff/rfe_release.toml
MARGINS_SIGNOFF_FLAGS ?=
MARGINS_CASES   := tests/cases

MARGINS_SESSIONS := func_SS func_FF shift_SS shift_FF
MARGINS_REPORTS  := $(foreach session,$(MARGINS_SESSIONS),$(MARGINS_DIR)/$(session).tsv)

# margins_session MODE CORNER SDC FOLDER: one timer session of the report
margins_session = MODE=$(1) CORNER=$(2) SDC_FILE=$(3) DEF_FILE=$(MARGINS_DEF) \
    SPEF_FILE=$(MARGINS_SIGNOFF)/parasitics/$(2).spef LIBERTY_COPIES=$(MARGINS_SIGNOFF)/liberty \
    TSV_FILE=$(4)/$(1)_$(2).tsv REPORT_FILE=$(4)/$(1)_$(2).rpt AFE_FILE=$(4)/$(1)_$(2).afe \
    openroad -no_init -no_splash -threads $(MARGINS_THREADS) -exit scripts/path_groups.tcl

.PHONY: margins margins_cases

# =============================================================================
# Sign-off parasitics
# =============================================================================

# The report reads what sign-off extracted, so its timing group runs first.
$(eval $(call stamp,margins_signoff,$(MARGINS_DEF) $(CONSTRAINTS) $(MARGINS_CONFIG)))

$(MARGINS_SIGNOFF)/report.json: $(BUILD)/stamps/margins_signoff
	signoff run $(MARGINS_CONFIG) $(MARGINS_SIGNOFF_FLAGS) --only timing --out $(MARGINS_SIGNOFF)

# =============================================================================
# Sessions and table
# =============================================================================

margins_mode   = $(firstword $(subst _, ,$(1)))
MARGINS_SDC_func  ?= $(or $(FUNC_SDC),constraints/rfe_func.sdc)
MARGINS_SDC_shift ?= $(or $(SHIFT_SDC),constraints/rfe_shift.sdc)
margins_corner = $(lastword $(subst _, ,$(1)))

.SECONDEXPANSION:
$(MARGINS_DIR)/%.tsv: $(MARGINS_SIGNOFF)/report.json $$(MARGINS_SDC_$$(call margins_mode,$$*)) \
                      scripts/path_groups.tcl
	@mkdir -p $(@D)
	$(call margins_session,$(call margins_mode,$*),$(call margins_corner,$*),$(MARGINS_SDC_$(call margins_mode,$*)),$(@D)) \
	    > $(@D)/$*.log 2>&1 || { grep -E '^Error|^FAIL' $(@D)/$*.log; exit 1; }

$(MARGINS_TABLE): $(MARGINS_REPORTS) scripts/path_groups.py
	python3 scripts/path_groups.py --dir $(MARGINS_DIR) --signoff $(MARGINS_SIGNOFF)/report.json \
	    --def $(MARGINS_DEF) --output $@

margins: $(MARGINS_TABLE)

# =============================================================================
# Bad inputs
# =============================================================================

# With the AFE inputs taken out of timing, the AFE group matches no path and
# the session must fail. A session report cut short must fail the table.
margins_cases: $(MARGINS_REPORTS)
	@mkdir -p $(MARGINS_DIR)/cases
	@if $(call margins_session,func,SS,$(MARGINS_CASES)/margins_afe_untimed.sdc,$(MARGINS_DIR)/cases) \
	        > $(MARGINS_DIR)/cases/afe_untimed.log 2>&1; then \
	    echo "afe_untimed: the report passed a group that matches no path"; exit 1; \
	elif ! grep -q '^Error: .*groups that match no path in func at SS: AFE inputs$$' $(MARGINS_DIR)/cases/afe_untimed.log; then \
	    tail -5 $(MARGINS_DIR)/cases/afe_untimed.log; echo "afe_untimed: the report failed for another reason"; exit 1; \
	else grep '^Error' $(MARGINS_DIR)/cases/afe_untimed.log; echo "afe_untimed: failed as it must"; fi
	@mkdir -p $(MARGINS_DIR)/cases/cut
	@for session in $(MARGINS_SESSIONS); do cp $(MARGINS_DIR)/$$session.* $(MARGINS_DIR)/cases/cut/; done
	cp $(MARGINS_CASES)/margins_cut_func_FF.tsv $(MARGINS_DIR)/cases/cut/func_FF.tsv
	@if output=$$(python3 scripts/path_groups.py --dir $(MARGINS_DIR)/cases/cut \
	        --signoff $(MARGINS_SIGNOFF)/report.json --def $(MARGINS_DEF) --output $(MARGINS_DIR)/cases/cut.rst); then \
	    echo "cut_report: the table passed a session report cut short"; exit 1; \
	elif ! printf '%s\n' "$$output" | grep -q '^FAIL .*func_FF.tsv has no end line'; then \
	    printf '%s\n' "$$output"; echo "cut_report: the table failed for another reason"; exit 1; \
	else printf '%s\n' "$$output"; echo "cut_report: failed as it must"; fi
