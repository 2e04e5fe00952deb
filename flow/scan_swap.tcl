# =============================================================================
# scan_swap.tcl : flip-flops to their scan twins
# =============================================================================

# Every DFFHQNxN becomes SDFHxN of the same Vt. SDFH has the same D, CLK and
# QN, so the data connections stay; SE goes to scan_en, and SI is left for
# the stitching after global placement.
set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [[$block findBTerm scan_en] getNet]
}

# A configuration may give the flip-flops of some units one Vt
# (RFE_FLOP_VT, RFE_FLOP_VT_UNITS), for their clock-to-output.
set flop_vt       [expr {[info exists ::env(RFE_FLOP_VT)] ? $::env(RFE_FLOP_VT) : ""}]
set flop_vt_units [expr {[info exists ::env(RFE_FLOP_VT_UNITS)] ? $::env(RFE_FLOP_VT_UNITS) : ""}]

set swapped 0
set revalued 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
    if {$flop_vt ne "" && [lindex [split [$inst getName] .] 0] in $flop_vt_units && $vt ne $flop_vt} {
        set vt $flop_vt
        incr revalued
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    # Keep the connections, make the twin under the same name
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flip-flops swapped for scan twins"
if {$flop_vt ne ""} {
    puts "scan: $revalued of them in $flop_vt_units given Vt $flop_vt"
}
