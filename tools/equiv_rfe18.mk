# =============================================================================
# equiv_rfe18.mk : eqcheck of the derivative's netlist against its RTL
# =============================================================================

# rfe18 carries release 1.1's core reset in its RTL, so both resets are named
# and held as for release 1.1 (equiv_eco.mk). No spare is used, so the netlist
# needs no renaming.
.PHONY: rfe18_equiv

rfe18_equiv: $(R18_SOURCES)
	+$(R18_MAKE) $(EQUIV_ECO_RESET) equiv
