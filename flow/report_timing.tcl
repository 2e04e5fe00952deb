# =============================================================================
# report_timing.tcl : functional-mode timing of a stage at SS
# =============================================================================

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM

foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    foreach group {INVBUF_%sVT_SS_nldm_220122 SIMPLE_%sVT_SS_nldm_211120 AO_%sVT_SS_nldm_211120 OA_%sVT_SS_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_db $::env(STAGE_ODB)
read_sdc [expr {[info exists ::env(STAGE_SDC)] ? $::env(STAGE_SDC) : "constraints/rfe_func.sdc"}]
set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
source flow/layer_rc.tcl
estimate_parasitics -placement

set report $::env(REPORT)

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $report
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 \
    -format end -digits 1 > $report.ends
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

set out [open $report a]
puts $out "wns [format %.1f [worst_slack -max]]"
puts $out "worst_hold [format %.1f [worst_slack -min]]"
close $out
report_tns -digits 1 >> $report
