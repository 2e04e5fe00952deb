# =============================================================================
# place_keep_pins.tcl : released pin positions before global placement
# =============================================================================

source [file join [file dirname [info script]] place.tcl]
source [file join [file dirname [info script]] lef_pins.tcl]

# A new layout of a released configuration keeps the pins of its committed
# abstract (RFE_PIN_LEF), so that the SoC's floorplan takes it unchanged.
# Each pin is moved to its shape there before the cells spread, and every
# pin of the block must be found there.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set pins  [lef_pins $::env(RFE_PIN_LEF)]

set moved 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $pins $name]} {
        error "pins: $name is not in $::env(RFE_PIN_LEF)"
    }
    lassign [dict get $pins $name] layer x0 y0 x1 y1
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus PLACED
    incr moved
}
if {$moved != [dict size $pins]} {
    error "pins: $moved pins placed, but $::env(RFE_PIN_LEF) has [dict size $pins]"
}
puts "pins: $moved pins at their positions in $::env(RFE_PIN_LEF)"
