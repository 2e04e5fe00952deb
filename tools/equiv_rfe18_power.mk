# =============================================================================
# equiv_rfe18_power.mk : eqcheck of release 2.1 against its RTL
# =============================================================================

# Release 2.1 carries release 1.1's core reset in its RTL, as rfe18 does, so
# both resets are named and held as for release 1.1 (equiv_eco.mk). No spare
# is used, so the netlist needs no renaming.
.PHONY: rfe18_power_equiv

rfe18_power_equiv: $(R21_SOURCES)
	+$(R21_MAKE) $(EQUIV_ECO_RESET) equiv

# A gate copy whose enable is the inverse of its original's must be refused
# by the merge, and never reach eqcheck.
rfe18_power_equiv_case: rfe18_power_netlist
	@mkdir -p $(R21_DIR)/equiv/case
	python3 tests/cases/gate_copy_polarity.py $(R21_OUT)/final.v $(R21_DIR)/equiv/case/copy_polarity.v
	@if python3 tools/equiv_gate_copies.py $(R21_DIR)/equiv/case/copy_polarity.v \
	        $(R21_DIR)/equiv/case/copy_polarity_merged.v > $(R21_DIR)/equiv/case/copy_polarity.log 2>&1; then \
	    echo "copy_polarity: a gate copy with an inverted enable was merged"; exit 1; \
	else cat $(R21_DIR)/equiv/case/copy_polarity.log; echo "copy_polarity: refused, as it must be"; fi

.PHONY: rfe18_power_equiv_case

# The released bad inputs on the derivative's netlist, then the copy above
.PHONY: rfe18_power_equiv_cases

rfe18_power_equiv_cases: rfe18_power_equiv_case
	+$(R21_MAKE) $(EQUIV_ECO_RESET) equiv_case
