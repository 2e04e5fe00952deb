# =============================================================================
# picture.tcl : layout picture of a stage
# =============================================================================

set platform /opt/orfs/flow/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# Cells and macros; the power grid would hide them
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Layers/M1" "Layers/M2" "Layers/M3" "Layers/M6" "Layers/M7" "Layers/M8" "Layers/M9"
                 "Instances/Physical/*"} {
    lappend options -display_option [list $control false]
}

set height [expr {double([[[ord::get_db_block] getBBox] getDY]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
# Picture height in pixels, 900 unless given
set pixels 900
if {[info exists ::env(IMAGE_PIXELS)]} {
    set pixels $::env(IMAGE_PIXELS)
}
save_image -resolution [expr {$height / double($pixels)}] {*}$options $::env(IMAGE)
