# =============================================================================
# place.tcl : keep-outs beside macro pins for global placement
# =============================================================================

# A strip beside each macro's pin edge is held half empty while the cells
# spread, so the hold buffers of the macro inputs later find room next to the
# pins. The strips cover taps and end caps, which legalization refuses, so
# they are removed again right after global placement.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set strip [expr {round(3.0 * $dbu)}]

set ::rfe_pin_strips {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x0 [$box xMax]
        set x1 [expr {min([$box xMax] + $strip, [$core xMax])}]
    } else {
        set x0 [expr {max([$box xMin] - $strip, [$core xMin])}]
        set x1 [$box xMin]
    }
    if {$x1 - $x0 < $dbu / 2} continue
    set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $blockage setMaxDensity 50
    lappend ::rfe_pin_strips $blockage
}
puts "place: [llength $::rfe_pin_strips] keep-out strips beside macro pins"
