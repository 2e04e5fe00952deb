# =============================================================================
# post_cts.tcl : macros on the tree, port budgets, repair, trunk rules
# =============================================================================

set block [ord::get_db_block]

# Nets of one clock's tree that no clock gate separates from the pin, each
# with the flag of whether a flip-flop's clock pin hangs on it
proc ungated_nets {clock} {
    set block [ord::get_db_block]
    set found {}
    set pending [list [$block findNet $clock]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set master [[$term getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set output [[$term getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {![string match ICG* [$master getName]] && ![$master isBlock]} {
                set leaf 1
            }
        }
        lappend found [list $net $leaf]
    }
    return $found
}

# =============================================================================
# Macro clock pins
# =============================================================================

# Each macro gets a branch of two buffers, one beside a trunk driver some
# levels above the nearest ungated leaf and one at the macro's clock pins. A
# macro pin takes the load of some fifty flip-flops, which would make every
# flip-flop on a shared leaf late. The macro is clocked about one level ahead
# of the flip-flops around it, because its views ask for a hold time of 50 ps.
set feed_buffer [[ord::get_db] findMaster $::env(RFE_CLOCK_MACRO_FEED_BUFFER)]
set pin_buffer  [[ord::get_db] findMaster $::env(RFE_CLOCK_MACRO_BUFFER)]
set count 0
dict for {macro term_names} $::macro_clock_pins {
    lassign $macro clock inst_name
    set inst [$block findInst $inst_name]
    set terms [lmap name $term_names {$inst findITerm $name}]
    set box [[lindex $terms 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Nearest ungated leaf, then the trunk net some levels above it
    if {![info exists leaf_nets($clock)]} {
        set leaf_nets($clock) {}
        foreach entry [ungated_nets $clock] {
            lassign $entry net leaf
            if {$leaf} {
                lappend leaf_nets($clock) $net
            }
        }
    }
    set best ""
    set best_distance 1e12
    foreach net $leaf_nets($clock) {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf net of $clock for $inst_name"
    }
    set feed [[[$best getInst] findITerm A] getNet]
    for {set level 1} {$level < $::env(RFE_CLOCK_MACRO_LEVELS)} {incr level} {
        set upper [$feed getFirstOutput]
        if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} break
        set feed [[[$upper getInst] findITerm A] getNet]
    }

    # Branch
    set feed_driver [[$feed getFirstOutput] getInst]
    set first [odb::dbInst_create $block $feed_buffer clkbuf_macro_feed_$count]
    set first_net [odb::dbNet_create $block clknet_macro_feed_$count]
    $first_net setSigType CLOCK
    [$first findITerm A] connect $feed
    [$first findITerm Y] connect $first_net
    $first setLocation {*}[$feed_driver getLocation]
    $first setPlacementStatus PLACED

    set last [odb::dbInst_create $block $pin_buffer clkbuf_macro_$count]
    set last_net [odb::dbNet_create $block clknet_macro_$count]
    $last_net setSigType CLOCK
    [$last findITerm A] connect $first_net
    [$last findITerm Y] connect $last_net
    foreach term $terms {
        $term connect $last_net
    }
    $last setLocation $pin_x $pin_y
    $last setPlacementStatus PLACED
    puts "cts: $inst_name ($term_names) behind [$last getName] on [$feed getName]"
    incr count
}

# =============================================================================
# Port budgets and repair
# =============================================================================

# A configuration may move some clock pins between the tree and the repair
# (RFE_POST_TREE_TCL).
if {[info exists ::env(RFE_POST_TREE_TCL)] && $::env(RFE_POST_TREE_TCL) ne ""} {
    source $::env(RFE_POST_TREE_TCL)
}

# Port delays count from the mean arrival at the port registers, which exists
# only now, so the constraints are read again before any timing repair.
set ::clock_tree_built 1
source $::env(RFE_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# =============================================================================
# Trunk
# =============================================================================

# Trunk nets are the ungated nets of clk_core that reach no clock pin of a
# flip-flop, gate or macro. They take the wide rule and the upper layers once
# repair is done, since repair on ruled clock nets stops in the database.
create_ndr -name clock_trunk -width $::env(RFE_CLOCK_TRUNK_WIDTH) -spacing $::env(RFE_CLOCK_TRUNK_SPACING)
set trunk_nets 0
foreach entry [ungated_nets $::env(RFE_CLOCK_TRUNK)] {
    set net [lindex $entry 0]
    set sinks 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && ![string match BUF* [[[$term getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks == 0} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
set_routing_layers -clock $::env(RFE_CLOCK_TRUNK_LAYERS)
puts "cts: $trunk_nets trunk nets on $::env(RFE_CLOCK_TRUNK_LAYERS) with the rule clock_trunk"
