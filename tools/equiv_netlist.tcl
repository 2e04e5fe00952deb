# =============================================================================
# equiv_netlist.tcl : final database to a gate netlist
# =============================================================================

read_db $::env(ODB_FILE)

# Taps, fill and decaps have no Liberty view and carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
