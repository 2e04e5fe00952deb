# =============================================================================
# moved_pin.tcl : placed layout with det_valid moved to the west edge
# =============================================================================

# The floorplan check must fail on the DEF that this writes (pins).
set platform /opt/orfs/flow/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set die   [$block getDieArea]
set bterm [$block findBTerm det_valid]
set layer [[ord::get_db_tech] findLayer M4]

foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $bpin $layer [$die xMin] $y [expr {[$die xMin] + 48}] [expr {$y + 24}]
$bpin setPlacementStatus PLACED

write_def $::env(BAD_DEF)
