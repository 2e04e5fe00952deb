# =============================================================================
# power_sources.mk : IR feed points of every supported bump alignment
# =============================================================================

BUMPS_DEF   ?= $(OUT)/final.def
BUMPS_DIR   := signoff/bumps
BUMPS_CASES := $(BUILD)/cases
BUMPS_ARGS  := --pitch 25 --pad 16 --feeds 5 --layer M9 $(BUMPS_MORE)

# Orientation, net of the site at the offset, offset in x and y (um)
BUMP_ALIGNMENTS := \
    R0:VDD:12.5:12.5 R0:VSS:12.5:12.5 \
    R0:VDD:25:12.5   R0:VSS:25:12.5 \
    R0:VDD:12.5:25   R0:VSS:12.5:25 \
    R0:VDD:25:25     R0:VSS:25:25 \
    MY:VDD:12.5:12.5 MY:VSS:12.5:12.5 \
    MY:VDD:25:12.5   MY:VSS:25:12.5 \
    MY:VDD:12.5:25   MY:VSS:12.5:25

bump_field = $(word $(2),$(subst :, ,$(1)))
bump_lower = $(subst R,r,$(subst M,m,$(subst Y,y,$(subst X,x,$(subst V,v,$(subst D,d,$(subst S,s,$(1))))))))
bump_name  = $(call bump_lower,$(subst :,_,$(1)))
bump_file  = $(BUMPS_DIR)/$(call bump_name,$(1)).toml
bump_args  = --name $(call bump_name,$(1)) --orient $(call bump_field,$(1),1) --first $(call bump_field,$(1),2) \
             --offset $(call bump_field,$(1),3) $(call bump_field,$(1),4) $(BUMPS_ARGS)
BUMP_FILES := $(foreach alignment,$(BUMP_ALIGNMENTS),$(call bump_file,$(alignment)))

.PHONY: bumps check_bumps check_bumps_case ir_alignments

# Rewrites every alignment's file from the layout
bumps: $(BUMPS_DEF) scripts/power_sources.py
	@mkdir -p $(BUMPS_DIR)
	@$(foreach alignment,$(BUMP_ALIGNMENTS), \
	    python3 scripts/power_sources.py $(BUMPS_DEF) $(call bump_args,$(alignment)) \
	        --out $(call bump_file,$(alignment)) || exit 1; echo "bumps: $(call bump_file,$(alignment))";)

# Each committed file must equal what the layout gives, and none may be left over.
check_bumps: $(BUMPS_DEF) scripts/power_sources.py
	@status=0; \
	$(foreach alignment,$(BUMP_ALIGNMENTS), \
	    python3 scripts/power_sources.py $(BUMPS_DEF) $(call bump_args,$(alignment)) \
	        --check $(call bump_file,$(alignment)) || status=1;) \
	for file in $(BUMPS_DIR)/*.toml; do case " $(BUMP_FILES) " in *" $$file "*) ;; \
	    *) echo "FAIL bumps       $$file belongs to no alignment"; status=1;; esac; done; \
	exit $$status

# A file with one feed point moved by a strap pitch must fail the check.
check_bumps_case: $(BUMPS_DEF) scripts/power_sources.py
	@mkdir -p $(BUMPS_CASES)
	python3 tests/cases/bumps_moved_point.py $(call bump_file,R0:VDD:12.5:12.5) $(BUMPS_CASES)/bumps_moved_point.toml
	@if python3 scripts/power_sources.py $(BUMPS_DEF) $(call bump_args,R0:VDD:12.5:12.5) \
	        --check $(BUMPS_CASES)/bumps_moved_point.toml > $(BUMPS_CASES)/bumps_moved_point.log; then \
	    echo "bumps_moved_point: the check passed a moved feed point"; exit 1; \
	else grep '^FAIL' $(BUMPS_CASES)/bumps_moved_point.log; echo "bumps_moved_point: failed as it must"; fi

# Static drop at every alignment, one sign-off run each with its own folder.
# The runs are independent, so make -j runs several at once.
IR_ALIGNMENTS_DIR    := $(BUILD)/signoff_ir
IR_ALIGNMENTS_CONFIG ?= signoff/rfe_release.toml
IR_ALIGNMENT_NAMES   := $(foreach alignment,$(BUMP_ALIGNMENTS),$(call bump_name,$(alignment)))

.PHONY: $(addprefix ir_alignment_,$(IR_ALIGNMENT_NAMES))

$(addprefix ir_alignment_,$(IR_ALIGNMENT_NAMES)): ir_alignment_%: $(BUMPS_DEF)
	@mkdir -p $(IR_ALIGNMENTS_DIR)
	@rm -f $(IR_ALIGNMENTS_DIR)/$*.status
	@signoff run $(IR_ALIGNMENTS_CONFIG) -D bumps=$* --only ir -v --out $(IR_ALIGNMENTS_DIR)/$* \
	    > $(IR_ALIGNMENTS_DIR)/$*.log 2>&1; echo $$? > $(IR_ALIGNMENTS_DIR)/$*.status

ir_alignments: $(addprefix ir_alignment_,$(IR_ALIGNMENT_NAMES))
	@status=0; for name in $(IR_ALIGNMENT_NAMES); do \
	    grep -E 'drop/|FAIL|ERROR' $(IR_ALIGNMENTS_DIR)/$$name.log | sed "s|^|$$name: |"; \
	    test "$$(cat $(IR_ALIGNMENTS_DIR)/$$name.status)" = 0 || { echo "$$name: sign-off run failed"; status=1; }; \
	done; exit $$status
