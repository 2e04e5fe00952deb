# =============================================================================
# write_liberty_readback.tcl : timing views read as the integrator reads them
# =============================================================================

define_corners SS FF
read_liberty -corner SS $::env(HANDOFF_LIB_SS)
read_liberty -corner FF $::env(HANDOFF_LIB_FF)

# One instance of the block, every port brought out under its own name
set ports {}
set stream [open $::env(HANDOFF_NETLIST)]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+);} $line -> direction range port]} {
        lappend ports $direction $range $port
    } elseif {[regexp {^\s*wire\s} $line]} {
        break
    }
}
close $stream

set wrapper [open $::env(HANDOFF_WRAPPER) w]
puts $wrapper "module rfe_top ([join [lmap {direction range port} $ports {set port}] {, }]);"
foreach {direction range port} $ports {
    puts $wrapper "  $direction $range $port;"
}
puts $wrapper "  rfe u_rfe ([join [lmap {direction range port} $ports {format .%s(%s) $port $port}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_verilog $::env(HANDOFF_WRAPPER)
link_design rfe_top

# Ports of the netlist missing from a view
foreach {direction range port} $ports {
    foreach corner {SS FF} {
        if {[llength [get_lib_pins -quiet rfe_$corner/rfe/$port]] == 0} {
            error "rfe_$corner has no pin $port"
        }
    }
}

# The SoC's clocks after its own tree
# With an ideal clock the timer takes the block's own tree delay out of every
# arc, so the clocks are propagated to see the arcs as written.
set period 1000.0
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_ring -period $period [get_ports clk_ring]
set_propagated_clock [all_clocks]

set outputs {afe_gain_a[0] clk_core det_data[0] clk_core ring_out_data[0] clk_ring}
foreach {port clock} $outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
}
set_input_delay 0 -clock clk_core [get_ports {afe_adc_b[8]}]

# Insertion delays of the sessions that wrote the views
foreach corner {SS FF} {
    set stream [open $::env(HANDOFF_FIGURES_$corner)]
    while {[gets $stream line] >= 0} {
        lassign $line kind clock value
        dict set insertion $corner $clock $value
    }
    close $stream
}

# Clock-to-output arcs at no load and a sharp clock edge
set lines {}
foreach {port clock} $outputs {
    foreach corner {SS FF} {
        set path [find_timing_paths -to [get_ports $port] -path_delay max -corner $corner]
        set arc [get_property [lindex [get_property $path points] end] arrival]
        dict set arcs $port $corner $arc
        if {$arc <= [dict get $insertion $corner $clock]} {
            error "rfe_$corner: $clock to $port is $arc ps, no more than the insertion delay"
        }
    }
    if {[dict get $arcs $port FF] >= [dict get $arcs $port SS]} {
        error "rfe_FF: $clock to $port is not faster than at SS ([dict get $arcs $port FF] ps)"
    }
    lappend lines [format "%-16s %-9s to output  SS %6.1f ps  FF %6.1f ps" \
        $port $clock [dict get $arcs $port SS] [dict get $arcs $port FF]]
}

# Input checks against the clock pin
# A negative setup lets the data arrive after the edge at the pin.
foreach corner {SS FF} {
    set setup [expr {$period - [get_property [find_timing_paths -from [get_ports {afe_adc_b[8]}] -path_delay max -corner $corner] slack]}]
    set hold  [expr {-[get_property [find_timing_paths -from [get_ports {afe_adc_b[8]}] -path_delay min -corner $corner] slack]}]
    lappend lines [format "%-16s %-9s setup %6.1f ps  hold %6.1f ps at %s" afe_adc_b\[8\] clk_core $setup $hold $corner]
}

foreach corner {SS FF} {
    lappend lines [format "%-16s insertion clk_core %.1f ps, clk_ring %.1f ps" rfe_$corner.lib \
        [dict get $insertion $corner clk_core] [dict get $insertion $corner clk_ring]]
}

set record [open $::env(HANDOFF_OUT) w]
puts $record [join $lines "\n"]
close $record
