# =============================================================================
# post_cts.tcl : macro gate branches, then the released repair
# =============================================================================

set block [ord::get_db_block]

# Drivers of the leaf nets that hang on a clock with no gate between
proc ungated_leaf_drivers {clock} {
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
        if {$leaf && [$net getFirstOutput] ne "NULL"} {
            lappend found [$net getFirstOutput]
        }
    }
    return $found
}

# =============================================================================
# Macro gate branches
# =============================================================================

# Each macro gets a buffer beside a trunk driver some levels above the
# nearest ungated leaf. Each of its gates hangs on that buffer, stands at
# the macro's clock pin and drives the pin through a buffer of its own.
set feed_buffer [[ord::get_db] findMaster $::env(RFE_CLOCK_MACRO_FEED_BUFFER)]
set pin_buffer  [[ord::get_db] findMaster $::env(RFE_CLOCK_MACRO_BUFFER)]

set macros [dict create]
dict for {gate_name sinks} $::macro_gates {
    set macro_name [lindex $sinks 0 0]
    dict lappend macros $macro_name $gate_name
}

set count 0
set branch 0
dict for {macro_name gate_names} $macros {
    set inst [$block findInst $macro_name]
    set clock [dict get $::macro_gate_clocks [lindex $gate_names 0]]
    set first_sink [lindex [dict get $::macro_gates [lindex $gate_names 0]] 0 1]
    set box [[$inst findITerm $first_sink] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Nearest ungated leaf, then the trunk net some levels above it
    if {![info exists leaf_drivers($clock)]} {
        set leaf_drivers($clock) [ungated_leaf_drivers $clock]
    }
    set best ""
    set best_distance 1e12
    foreach driver $leaf_drivers($clock) {
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf net of $clock for $macro_name"
    }
    set feed [[[$best getInst] findITerm A] getNet]
    for {set level 1} {$level < $::env(RFE_CLOCK_MACRO_LEVELS)} {incr level} {
        set upper [$feed getFirstOutput]
        if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} break
        set feed [[[$upper getInst] findITerm A] getNet]
    }

    # Feed buffer
    set feed_driver [[$feed getFirstOutput] getInst]
    set first [odb::dbInst_create $block $feed_buffer clkbuf_macro_feed_$branch]
    set first_net [odb::dbNet_create $block clknet_macro_feed_$branch]
    $first_net setSigType CLOCK
    [$first findITerm A] connect $feed
    [$first findITerm Y] connect $first_net
    $first setLocation {*}[$feed_driver getLocation]
    $first setPlacementStatus PLACED
    incr branch

    # Gates and pin buffers
    foreach gate_name $gate_names {
        set gate [$block findInst $gate_name]
        [$gate findITerm CLK] connect $first_net
        set gated_net [[$gate findITerm GCLK] getNet]
        $gated_net setSigType CLOCK

        set term_names [lmap sink [dict get $::macro_gates $gate_name] {lindex $sink 1}]
        set box [[$inst findITerm [lindex $term_names 0]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]

        set last [odb::dbInst_create $block $pin_buffer clkbuf_macro_$count]
        set last_net [odb::dbNet_create $block clknet_macro_$count]
        $last_net setSigType CLOCK
        [$last findITerm A] connect $gated_net
        [$last findITerm Y] connect $last_net
        foreach name $term_names {
            set term [$inst findITerm $name]
            $term disconnect
            $term connect $last_net
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        $last setLocation $x $y
        $last setPlacementStatus PLACED
        puts "cts: $macro_name ($term_names) behind $gate_name and [$last getName] on [$feed getName]"
        incr count
    }
}

source [file join [file dirname [info script]] .. flow post_cts.tcl]

# Feed nets
# A feed runs from a trunk net near the root to its macro's edge, up to
# 90 um, so it takes the trunk's rule.
set feeds 0
foreach net [$block getNets] {
    if {[string match clknet_macro_feed_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr feeds
    }
}
puts "cts: $feeds macro feed nets with the rule clock_trunk"
