# =============================================================================
# write_lef_readback.tcl : abstract compared with the routed layout
# =============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_lef $::env(HANDOFF_LEF)
read_def $::env(HANDOFF_DEF)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster rfe]
if {$master eq "NULL"} {
    error "the abstract has no macro rfe"
}
set die [$block getDieArea]

# Pins of the layout missing from the abstract or placed elsewhere
set pins 0
foreach bterm [$block getBTerms] {
    set name  [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        error "the abstract has no pin $name"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set shape [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                           [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
            if {$shape ni $shapes} {
                error "pin $name differs from the layout at $shape"
            }
        }
    }
    incr pins
}
if {$pins != [llength [$master getMTerms]]} {
    error "the abstract has [llength [$master getMTerms]] pins, the layout $pins"
}

# Supply straps on M9 and blockages on every routing layer
foreach supply {VDD VSS} {
    set layers {}
    set count 0
    foreach mpin [[$master findMTerm $supply] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            incr count
        }
    }
    if {[lsort -unique $layers] ne "M9"} {
        error "$supply lies on [join [lsort -unique $layers] {, }], not on M9 alone"
    }
    dict set straps $supply $count
}
set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $blocked} {
        error "the abstract leaves $layer open"
    }
}

set record [open $::env(HANDOFF_OUT) w]
puts $record [format "%-16s %d pins where the layout has them; VDD %d and VSS %d straps on M9; M1 to M9 blocked" \
    rfe.lef $pins [dict get $straps VDD] [dict get $straps VSS]]
close $record
