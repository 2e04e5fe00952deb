# =============================================================================
# eco_reset.tcl : RS-6 in metal, the core reset waits for the ring flag
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc

set flow_dir [file dirname [file normalize [info script]]]
set block    [ord::get_db_block]
source $flow_dir/layer_rc.tcl
source $flow_dir/eco_common.tcl

eco_read_signoff_parasitics
eco_report_slack before
set placed_before [eco_placement $block]

# =============================================================================
# Registers and nets of the two resets
# =============================================================================

proc eco_register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
        error "eco: no scan flip-flop $name"
    }
    return $inst
}

# The ring side's flag register holds the synchronized pin, so its QN is
# the flag itself. The core synchronizer's second stage holds the released
# state and takes the first stage's sample through an inverter.
set ring_flag_register [eco_register {u_ring.u_core_reset_sync.q$_DFF_P_}]
set core_sync_register [eco_register {u_core_reset.u_sync.q$_DFF_P_}]
set ring_flag  [[eco_pin $ring_flag_register QN] getNet]
set core_clock [[eco_pin $core_sync_register CLK] getNet]
set pin_sample [[eco_pin $core_sync_register D] getNet]
set sample_inverter [eco_driver $pin_sample]
if {![string match INVx* [[$sample_inverter getMaster] getName]] || [llength [eco_loads $pin_sample]] != 1} {
    error "eco: the core synchronizer's second stage does not take the inverted first stage alone"
}

# =============================================================================
# Spare group
# =============================================================================

# One flip-flop samples the flag in clk_core, and a NOR2 with an inverter
# makes the second stage's D the pin sample ORed with the inverse of it.
set kinds {flop_0 nor2_0 inv_0}
lassign [eco_center $core_sync_register] anchor_x anchor_y
set group [eco_nearest_group $block $anchor_x $anchor_y $kinds]
puts "eco: spare group $group"
set tie_net [[[$block findInst ${group}_tie] findITerm L] getNet]
set used {}
foreach kind $kinds {
    set spare($kind) [$block findInst ${group}_$kind]
    lappend used $spare($kind)
}
eco_release $tie_net $used
eco_begin_map
eco_map_register $spare(flop_0) {u_core_reset.flag_stage$_DFF_P_}

# The flip-flop joins the scan chain at the nearest link, preferably one
# of two scan flip-flops on its own clock leaf, so that shift keeps its hold.
set link [eco_nearest_link $block $core_clock {*}[eco_center $spare(flop_0)]]
lassign $link chain_from chain_to
puts "eco: chain link [$chain_from getName] to [$chain_to getName]"
set chain_net   [[eco_pin $chain_from QN] getNet]
set chain_load  [eco_pin $chain_to SI]
set scan_enable [[eco_pin $chain_to SE] getNet]

# =============================================================================
# Edit
# =============================================================================

global_route -start_incremental

set flag_sample [eco_new_net $block eco_core_flag_sample_n]
set release_n   [eco_new_net $block eco_core_release_n]
set release     [eco_new_net $block eco_core_release]

# Flag sample: its QN is the inverse of the sampled flag
eco_connect $spare(flop_0) CLK $core_clock
eco_connect $spare(flop_0) D   $ring_flag
eco_connect $spare(flop_0) QN  $flag_sample

# Scan: from the link's start through the flag sample to its end
eco_connect $spare(flop_0) SE $scan_enable
eco_connect $spare(flop_0) SI $chain_net
eco_move_loads [list $chain_load] $flag_sample

# Second stage D: pin sample OR the inverse of the flag sample
eco_connect $spare(nor2_0) A $pin_sample
eco_connect $spare(nor2_0) B $flag_sample
eco_connect $spare(nor2_0) Y $release_n
eco_connect $spare(inv_0)  A $release_n
eco_connect $spare(inv_0)  Y $release
eco_move_loads [list [eco_pin $core_sync_register D]] $release

eco_hold $used $tie_net

# =============================================================================
# Routing of the touched nets
# =============================================================================

set touched [list $ring_flag $core_clock $pin_sample $chain_net $scan_enable $tie_net \
                 $flag_sample $release_n $release]
eco_route $touched $::env(REPORTS_DIR)/5_4_eco_drc.rpt
eco_check_unplaced $block $placed_before

eco_read_extracted $::env(RESULTS_DIR)/5_4_eco_after.spef
eco_report_slack after
eco_report_nets [list $flag_sample $release [[eco_pin $core_sync_register QN] getNet]]

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
