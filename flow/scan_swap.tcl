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

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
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
