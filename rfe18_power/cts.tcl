# =============================================================================
# cts.tcl : macro gates held out of the tree, then the released plan
# =============================================================================

set block [ord::get_db_block]

# Macro clock gates
# Each macro clock pin hangs on the output of its own gate. The gates are
# left out of the balancing, as the macro pins are in release 2.0, and join
# the tree on branches of their own once it stands.
set ::macro_gates [dict create]
set pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || ![$term isInputSignal]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set gate [$driver getInst]
        if {![string match $::env(RFE_CLOCK_GATE_CELL) [[$gate getMaster] getName]]} continue
        dict lappend ::macro_gates [$gate getName] [list [$inst getName] [[$term getMTerm] getName]]
        incr pins
    }
}
if {$pins != $::env(RFE_CLOCK_MACRO_PINS) || [dict size $::macro_gates] != $pins} {
    error "cts: $pins macro clock pins behind [dict size $::macro_gates] gates, $::env(RFE_CLOCK_MACRO_PINS) expected"
}

dict for {gate_name sinks} $::macro_gates {
    set clock_term [[$block findInst $gate_name] findITerm CLK]
    set clock [[$clock_term getNet] getName]
    if {[lsearch -exact $::env(RFE_CLOCK_PORTS) $clock] < 0} {
        error "cts: macro gate $gate_name is clocked by $clock, not by a clock pin"
    }
    dict set ::macro_gate_clocks $gate_name $clock
    $clock_term disconnect
}
puts "cts: $pins macro clock pins behind [dict size $::macro_gates] gates left out of the tree"

source [file join [file dirname [info script]] .. flow cts.tcl]
