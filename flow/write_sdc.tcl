# =============================================================================
# write_sdc.tcl : one mode's constraints with the port references resolved
# =============================================================================

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# SS libraries, whose arrivals pick the reference registers
# With a second corner loaded, set_driving_cell is written with the name of
# the SS library, which a session at FF can't find.
foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    foreach group {INVBUF_%sVT_SS_nldm_220122 SIMPLE_%sVT_SS_nldm_211120 AO_%sVT_SS_nldm_211120 OA_%sVT_SS_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Constraints on the built tree, so that every port delay names its
# reference register
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Slack for the read-back
set figures [open $::env(HANDOFF_FIGURES) w]
puts $figures "setup [format %.2f [worst_slack -max]]"
puts $figures "hold [format %.2f [worst_slack -min]]"
close $figures

write_sdc -digits 4 $::env(HANDOFF_OUT)
