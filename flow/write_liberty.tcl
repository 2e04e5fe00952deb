# =============================================================================
# write_liberty.tcl : timing view of the routed block at one corner
# =============================================================================

set corner  $::env(HANDOFF_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Libraries of this corner only
# With both corners in one session, the fast view takes some values of the
# slow corner (its minimum period among them), so every corner is written in
# a session of its own.
foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    foreach group {INVBUF_%sVT_%s_nldm_220122 SIMPLE_%sVT_%s_nldm_211120 AO_%sVT_%s_nldm_211120 OA_%sVT_%s_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Functional constraints on the built tree
# The copy has no set_driving_cell, because the model would count the clock
# port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Insertion delays for the read-back
set figures [open $::env(HANDOFF_FIGURES) w]
foreach clock {clk_core clk_ring} {
    puts $figures "insertion $clock [format %.1f [mean_clock_arrival $clock]]"
}
close $figures

write_timing_model -library_name rfe_$corner $::env(HANDOFF_OUT)

# Paths behind one AFE and one detector arc
# The model leaves out derates and port loads, so the record does too.
unset_timing_derate
set_load 0 [all_outputs]
foreach port {afe_gain_a[0] det_data[0]} {
    report_checks -path_delay max -to [get_ports $port] -fields {cap slew} -digits 1
}
