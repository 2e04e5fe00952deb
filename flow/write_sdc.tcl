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

# Scan enable of shift mode held at the scan flip-flops
# The open timer, with a gate's test enable held at 1, passes only the falling
# clock edge through the ASAP7 clock gate (the arc with a condition covers the
# fall alone and disables the plain arc), so it would leave every register
# behind a gate unclocked. The gates' test pins are left free, so the clock
# passes them as it does in the layout timer, and their check against scan_en
# is taken off because scan_en stays at 1 for the whole of shift. Unused
# spare flip-flops keep their scan enable tied to their group's tie cell,
# and a used one is chained like any other.
if {$::env(HANDOFF_MODE) eq "shift"} {
    set scan_pins {}
    foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
        set pin [get_pins -of_objects $cell -filter "name == SE"]
        if {![string match spare*_low [get_full_name [get_nets -of_objects $pin]]]} {
            lappend scan_pins $pin
        }
    }
    set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
    if {![llength $scan_pins] || ![llength $gate_pins]} {
        error "[llength $scan_pins] scan pins and [llength $gate_pins] clock gates found"
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_pins
    set_false_path -to $gate_pins
    puts "scan_en held at [llength $scan_pins] scan pins, [llength $gate_pins] clock gates left free"
}

# Slack for the read-back
set figures [open $::env(HANDOFF_FIGURES) w]
puts $figures "setup [format %.2f [worst_slack -max]]"
puts $figures "hold [format %.2f [worst_slack -min]]"
close $figures

write_sdc -digits 4 $::env(HANDOFF_OUT)
