# =============================================================================
# lef_pins.tcl : pin shapes of a block abstract
# =============================================================================

# Reads every signal PIN of a LEF abstract into a dict of name to
# {layer x0 y0 x1 y1} in um, the first shape of each pin. Supply pins are
# left out.
proc lef_pins {path} {
    set handle [open $path]
    set pins [dict create]
    set name ""
    set layer ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set name $pin
            set layer ""
        } elseif {$name ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
            set name ""
        } elseif {$name ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> found]} {
            set layer $found
        } elseif {$name ne "" && $layer ne "" && ![dict exists $pins $name] &&
                  [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            dict set pins $name [list $layer $x0 $y0 $x1 $y1]
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $name} {
            set name ""
        }
    }
    close $handle
    if {![dict size $pins]} {
        error "no pin read from $path"
    }
    return $pins
}
