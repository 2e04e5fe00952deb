# =============================================================================
# eco_vt.tcl : SLVT cells over a unit's allowance swapped to LVT
# =============================================================================

# A configuration may allow each unit a number of SLVT cells
# (RFE_VT_ALLOWANCE). Where a unit holds more, its SLVT cells are taken
# largest setup slack first, and each becomes its LVT twin while the slack
# through it stays above RFE_VT_SWAP_MARGIN and the worst setup slack above
# the ECO margin. The twin has the footprint and pins of the SLVT cell, so no
# wire changes. The units are those of the project's allowance check, which
# reads a netlist of this database.

set vt_swaps  {}
set vt_margin [expr {$::env(RFE_VT_SWAP_MARGIN) * 1e-12}]
set vt_netlist $::env(RESULTS_DIR)/5_4_eco_vt.v
set vt_over    $::env(RESULTS_DIR)/5_4_eco_vt_over.txt

file delete -force $vt_over
write_verilog $vt_netlist
catch {exec python3 $::env(RFE_VT_UNITS) --netlist $vt_netlist --allowance $::env(RFE_VT_ALLOWANCE) \
    --over $vt_over} vt_report
if {![file exists $vt_over]} {
    error "eco: vt the allowance check wrote no list: $vt_report"
}

# Worst setup slack of the paths through a cell's outputs, in seconds
proc vt_through_slack {inst} {
    set worst 1.0
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set pin [get_pins [afe_escape "[$inst getName]/[[$term getMTerm] getName]"]]
        set paths [find_timing_paths -through $pin -path_delay max]
        if {[llength $paths]} {
            set worst [expr {min($worst, [[lindex $paths 0] slack])}]
        }
    }
    return $worst
}

set handle [open $vt_over]
set vt_units [split [string trim [read $handle]] "\n"]
close $handle

foreach line $vt_units {
    if {$line eq ""} continue
    set names [lassign $line unit excess]

    set ranked {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: vt no cell $name in the database"
        }
        lappend ranked [list $name [vt_through_slack $inst]]
    }

    set swapped 0
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        if {$swapped >= $excess} break
        lassign $entry name slack
        if {$slack < $vt_margin} break
        set inst   [$block findInst $name]
        set master [[$inst getMaster] getName]
        set twin   [regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L}]
        if {$twin eq $master || [[ord::get_db] findMaster $twin] eq "NULL"} continue

        set cell [get_cells [afe_escape $name]]
        replace_cell $cell [afe_lib_cell $twin]
        if {[vt_through_slack $inst] < $vt_margin || [worst_slack -max] < $setup_margin} {
            replace_cell $cell [afe_lib_cell $master]
            continue
        }
        incr swapped
        lappend vt_swaps [list $name $master $twin]
        dict set before $name [list $twin {*}[$inst getLocation]]
    }
    puts "eco: vt $unit $swapped of $excess SLVT cells over the allowance swapped to LVT"
}
puts "eco: vt [llength $vt_swaps] cells swapped"
