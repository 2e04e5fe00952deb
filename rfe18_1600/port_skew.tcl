# =============================================================================
# port_skew.tcl : AFE input registers back to their release 2.1 offset
# =============================================================================

# Every port budget counts from the mean arrival of clk_core, and the AFE
# inputs have no margin to give. The tree of the speed grade clocks the 28
# AFE input registers about 5 ps before the mean at SS, where release 2.1
# clocks them 0.4 ps after it, so each leaf net that reaches them gets a
# buffer in front of those clock pins.
set loads [dict create]
foreach cell [get_cells -quiet {u_capture.u_reader_*.adc_pair*}] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] ne "CLK"} continue
        set term [[sta::sta_to_db_inst $cell] findITerm CLK]
        dict lappend loads [[$term getNet] getName] $pin
    }
}
set registers [llength [concat {*}[dict values $loads]]]
if {$registers != 28} {
    error "port_skew: $registers AFE input registers found, 28 expected"
}

dict for {net pins} $loads {
    set buffer [insert_buffer -buffer_cell $::env(RFE_AFE_SKEW_BUFFER) -load_pins $pins \
                    -buffer_name afe_skew -net_name afe_skew]
    puts "port_skew: [llength $pins] AFE input registers of $net behind [get_full_name $buffer]"
}

# Each macro clock pin must lie within 20 ps of its release 2.0 arrival. The
# speed grade's tree reaches the gates of tap macros 3 and 4 about 27 ps
# earlier than release 2.0 at SS (run 031), so each gate named in
# RFE_MACRO_SKEW_GATES gets one buffer in front of its clock pin.
set gates [dict create]
foreach cell [get_cells -quiet {u_context.*u_clock_gate.u_cell}] {
    dict set gates [get_full_name $cell] $cell
}
foreach gate $::env(RFE_MACRO_SKEW_GATES) {
    if {![dict exists $gates $gate]} {
        error "port_skew: no gate $gate"
    }
    set cells [dict get $gates $gate]
    set pins {}
    foreach pin [get_pins -of_objects $cells] {
        if {[get_property $pin lib_pin_name] eq "CLK"} { lappend pins $pin }
    }
    if {[llength $pins] != 1} {
        error "port_skew: gate $gate has no clock pin"
    }
    set buffer [insert_buffer -buffer_cell $::env(RFE_MACRO_SKEW_BUFFER) -load_pins $pins \
                    -buffer_name macro_skew -net_name macro_skew]
    puts "port_skew: $gate behind [get_full_name $buffer]"
}
