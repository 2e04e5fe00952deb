# =============================================================================
# eco_metal.tcl : RS-9 in metal on the release 1.0 database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc

set flow_dir [file dirname [file normalize [info script]]]
set block    [ord::get_db_block]
set dbu      [$block getDefUnits]
source $flow_dir/layer_rc.tcl
source $flow_dir/eco_common.tcl

# A metal fix changes wires and vias only. It uses spare cells and existing
# pins, and runs no placement, tree, repair, tie or filler command.
eco_read_signoff_parasitics
eco_report_slack before
eco_begin_map
set placed_before [eco_placement $block]

# =============================================================================
# Nets of the SAM decision
# =============================================================================

# The mark comparators end in one net for each alignment. The odd alignment
# gives its match, the even one its mismatch, and both reach the state,
# count, odd_mark, fmt_sam_found and burst gate logic only through these.
set odd_match      [eco_net _019583_ AND5x1_ASAP7_75t_SL {_079901_/A _079905_/B2}]
set even_mismatch  [eco_net _037244_ OR4x1_ASAP7_75t_SL {_079712_/A _079905_/A3}]

# The servo context is in use while bit 7 of the entry in use is set. The
# register keeps its name, and its QN is the inverse of that bit.
set servo_register [$block findInst {u_context.entry_in_use[7]$_SDFFE_PP0P_}]
if {$servo_register eq "NULL"} { error "eco: no register u_context.entry_in_use\[7\]" }
set not_servo [[$servo_register findITerm QN] getNet]

# =============================================================================
# Spare group
# =============================================================================

# The group nearest to the odd_mark register's input gate, among those with
# both inverters and both NOR2s free
set anchor [$block findInst _079905_]
lassign [eco_center $anchor] anchor_x anchor_y
set group [eco_nearest_group $block $anchor_x $anchor_y {inv_0 inv_1 nor2_0 nor2_1}]
puts "eco: spare group $group"

set tie_net [[[$block findInst ${group}_tie] findITerm L] getNet]
foreach kind {inv_0 inv_1 nor2_0 nor2_1} {
    set spare($kind) [$block findInst ${group}_$kind]
}

# The register sits in the context controller, about 80 um away, and its
# own paths into the macros have little slack. A spare buffer beside it
# drives the long branch, so that those paths see one more pin only.
lassign [eco_center $servo_register] register_x register_y
set buffer_group [eco_nearest_group $block $register_x $register_y {buf_0}]
puts "eco: buffer group $buffer_group"
set buffer_tie [[[$block findInst ${buffer_group}_tie] findITerm L] getNet]
set spare(buf_0) [$block findInst ${buffer_group}_buf_0]

set used [list $spare(inv_0) $spare(inv_1) $spare(nor2_0) $spare(nor2_1)]
eco_release $tie_net $used
eco_release $buffer_tie [list $spare(buf_0)]

# =============================================================================
# Edit
# =============================================================================

global_route -start_incremental

# not_servo, buffered for the long branch
set not_servo_far [eco_new_net $block eco_sam_not_servo]
eco_connect $spare(buf_0) A $not_servo
eco_connect $spare(buf_0) Y $not_servo_far

# odd:  mark_odd  = NOR2(INV(odd_match), not_servo)
set odd_loads [eco_loads $odd_match]
set odd_inverse [eco_new_net $block eco_sam_odd_match_n]
set odd_mark    [eco_new_net $block eco_sam_mark_odd]
eco_connect $spare(inv_0)  A $odd_match
eco_connect $spare(inv_0)  Y $odd_inverse
eco_connect $spare(nor2_0) A $odd_inverse
eco_connect $spare(nor2_0) B $not_servo_far
eco_connect $spare(nor2_0) Y $odd_mark
eco_move_loads $odd_loads $odd_mark

# even: even_mismatch_held = INV(NOR2(even_mismatch, not_servo))
set even_loads [eco_loads $even_mismatch]
set even_mark     [eco_new_net $block eco_sam_mark_even]
set even_inverse  [eco_new_net $block eco_sam_mark_even_n]
eco_connect $spare(nor2_1) A $even_mismatch
eco_connect $spare(nor2_1) B $not_servo_far
eco_connect $spare(nor2_1) Y $even_mark
eco_connect $spare(inv_1)  A $even_mark
eco_connect $spare(inv_1)  Y $even_inverse
eco_move_loads $even_loads $even_inverse

eco_hold $used $tie_net
eco_hold [list $spare(buf_0)] $buffer_tie

# =============================================================================
# Routing of the touched nets
# =============================================================================

set touched [list $odd_match $even_mismatch $not_servo $not_servo_far $tie_net $buffer_tie \
             $odd_inverse $odd_mark $even_mark $even_inverse]
eco_route $touched $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# No cell may have moved, been added or removed
eco_check_unplaced $block $placed_before

eco_read_extracted $::env(RESULTS_DIR)/5_4_eco_after.spef
eco_report_slack after
eco_report_nets [list $odd_mark $even_inverse $not_servo $not_servo_far]

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
