# =============================================================================
# equiv_rfe18_1600.mk : eqcheck of release 2.2 against its RTL
# =============================================================================

# Release 2.2 carries release 1.1's core reset in its RTL, as rfe18 does, so
# both resets are named and held as for release 1.1 (equiv_eco.mk). No spare
# is used, so the netlist needs no renaming.
.PHONY: rfe18_1600_equiv

rfe18_1600_equiv: $(R22_SOURCES)
	+$(R22_MAKE) $(EQUIV_ECO_RESET) equiv

# A gate copy whose enable is the inverse of its original's must be refused
# by the merge, and never reach eqcheck.
rfe18_1600_equiv_case: rfe18_1600_netlist
	@mkdir -p $(R22_DIR)/equiv/case
	python3 tests/cases/gate_copy_polarity.py $(R22_OUT)/final.v $(R22_DIR)/equiv/case/copy_polarity.v
	@if python3 tools/equiv_gate_copies.py $(R22_DIR)/equiv/case/copy_polarity.v \
	        $(R22_DIR)/equiv/case/copy_polarity_merged.v > $(R22_DIR)/equiv/case/copy_polarity.log 2>&1; then \
	    echo "copy_polarity: a gate copy with an inverted enable was merged"; exit 1; \
	else cat $(R22_DIR)/equiv/case/copy_polarity.log; echo "copy_polarity: refused, as it must be"; fi

.PHONY: rfe18_1600_equiv_case

# The released bad inputs on the derivative's netlist, then the copy above
.PHONY: rfe18_1600_equiv_cases

rfe18_1600_equiv_cases: rfe18_1600_equiv_case
	+$(R22_MAKE) $(EQUIV_ECO_RESET) equiv_case
