# =============================================================================
# eco.tcl : last timing repair on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set flow_dir     [file dirname [file normalize [info script]]]
set setup_margin $::env(RFE_ECO_SETUP_MARGIN)
set hold_margin  $::env(RFE_ECO_HOLD_MARGIN)
set block        [ord::get_db_block]

# =============================================================================
# Timing on extracted wires
# =============================================================================

proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }

    # Port budgets follow the mean register arrival of this layout.
    set ::clock_tree_built 1
    source $::env(RFE_SDC_FILE)
    set_propagated_clock [all_clocks]
}

proc report_slack {when} {
    set setup [expr {[worst_slack -max] * 1.0}]
    set hold  [expr {[worst_slack -min] * 1.0}]
    puts [format "eco %-6s setup %8.2f ps  hold %8.2f ps  setup tns %10.2f ps  hold tns %10.2f ps" \
        $when $setup $hold [total_negative_slack -max] [total_negative_slack -min]]
    return [list $setup $hold]
}

source $flow_dir/layer_rc.tcl
read_extracted $::env(RESULTS_DIR)/5_4_eco_before.spef
lassign [report_slack before] setup hold
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/5_4_eco_before.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORTS_DIR)/5_4_eco_before.rpt

# Record every cell, so that only new and changed cells are placed and routed.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

source $flow_dir/eco_afe_hold.tcl
set vt_swaps {}
if {[env_var_exists_and_non_empty RFE_VT_ALLOWANCE]} {
    source $flow_dir/eco_vt.tcl
}
lassign [report_slack trim] setup hold
set repair [expr {$setup < $setup_margin || $hold < $hold_margin}]

if {!$repair && ![llength $afe_swaps]} {
    puts "eco: slack is within the margins, so no cell is placed or routed again"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    exit 0
}

# =============================================================================
# Repair
# =============================================================================

remove_fillers
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
global_route -start_incremental

# The clock tree and the placed cells stay where they are. Repair no longer
# reads the extracted wires and sizes for area as well, so it runs only when
# the slack asks for it, and leaves the trimmed AFE chains alone.
if {$repair} {
    set_dont_touch [concat $afe_cells $afe_nets]
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_cell_moves -verbose
    unset_dont_touch [concat $afe_cells $afe_nets]
}

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco: [llength $changed] new or resized cells"

detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# =============================================================================
# Routing of the touched nets
# =============================================================================

set touched [dict create]
foreach inst $changed {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1

set markers 0
if {[file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
    set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
if {$markers > 0} {
    error "eco: the router left $markers markers"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# =============================================================================
# Result
# =============================================================================

read_extracted $::env(RESULTS_DIR)/5_4_eco_after.spef
report_slack after
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/5_4_eco_after.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORTS_DIR)/5_4_eco_after.rpt

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
