# =============================================================================
# macros.tcl : macro placement by unit and data flow
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]

# Instances of a master whose name fits a pattern, sorted by name
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc macro_size {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# The reader (a or b) that a name belongs to
proc reader_of {inst} {
    if {![regexp {_([ab])([_./\\\]\[]|$)} [$inst getName] -> reader]} {
        error "macros: no reader in the name [$inst getName]"
    }
    return $reader
}

# place_macro moves each macro by less than a track pitch so its pins lie on
# the routing tracks; the positions asked for stay that far inside the core.
proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    puts [format "macro %-48s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
        $x0 [expr {double([$box yMin]) / $dbu}] $orientation]
    return [expr {double([$box xMax]) / $dbu}]
}
set inset 0.05

# All pins of both macro kinds lie on the west edge in R0, so R0 faces the
# pins west and MY faces them east.

# =============================================================================
# West: alignment delays in the corners, reader contexts beside them
# =============================================================================

set delay_macros  [find_macros fakeregfile_128x64 *]
set reader_macros [find_macros fakeram_256x64 *reader*]
set servo_macros  [find_macros fakeram_256x64 *servo*]
set tap_macros    [find_macros fakeram_256x64 *tap*]

set taps          $::env(EQ_TAPS)
set taps_per_word 3
set tap_words     [expr {($taps + $taps_per_word - 1) / $taps_per_word}]
foreach {kind found want} [list delay $delay_macros 2 reader $reader_macros 2 servo $servo_macros 1 tap $tap_macros $tap_words] {
    if {[llength $found] != $want} {
        error "macros: [llength $found] $kind macros found, $want expected"
    }
}

lassign [macro_size [lindex $delay_macros 0]] delay_width delay_height
lassign [macro_size [lindex $reader_macros 0]] ram_width ram_height

# Reader a sits in the north half, reader b in the south half, each macro
# flush with its core edge so no short row is left beside it.
foreach inst $delay_macros {
    if {[reader_of $inst] eq "a"} {
        place $inst [expr {$core_x0 + $inset}] [expr {$core_y1 - $delay_height - $inset}] MY
    } else {
        place $inst [expr {$core_x0 + $inset}] [expr {$core_y0 + $inset}] MY
    }
}

# The channel between the delay macros and the reader contexts takes both
# macros' pins and their hold buffers.
set west_channel 16.0
set reader_x [expr {$core_x0 + $delay_width + $west_channel}]
foreach inst $reader_macros {
    if {[reader_of $inst] eq "a"} {
        place $inst $reader_x [expr {$core_y1 - $ram_height - $inset}] R0
    } else {
        place $inst $reader_x [expr {$core_y0 + $inset}] R0
    }
}
set west_edge [expr {$reader_x + $ram_width}]

# =============================================================================
# Centre: tap macros along the south edge, each under the taps it holds
# =============================================================================

# Tap macro n holds taps 3n to 3n+2 of both readers, whose stage lies at row
# position i counted from the east end of the array.
set min_channel   10.0
set east_width    $min_channel
set array_x0      [expr {$west_edge + $min_channel}]
set array_x1      [expr {$core_x1 - $east_width}]
set array_span    [expr {$array_x1 - $array_x0}]

set centres {}
foreach inst $tap_macros {
    if {![regexp {(\d+)[^0-9]*$} [$inst getName] -> index]} {
        error "macros: no index in the name [$inst getName]"
    }
    set sum 0.0
    set count 0
    for {set i [expr {$index * $taps_per_word}]} {$i < ($index + 1) * $taps_per_word && $i < $taps} {incr i} {
        set sum [expr {$sum + $i + 0.5}]
        incr count
    }
    set ::tap_index($inst) $index
    lappend centres [list $inst [expr {$array_x1 - $sum / $count / $taps * $array_span}]]
}
set centres [lsort -real -index 1 $centres]

# With an odd count the east-most macro, which holds taps 0 to 2, stands on
# the north edge above the east end of the array, pins facing west into it,
# so the pairs along the south edge keep their channels.
if {[llength $centres] % 2} {
    lassign [lindex $centres end] lone centre
    set centres [lrange $centres 0 end-1]
    set x [expr {min($centre - $ram_width / 2.0, $array_x1 - $ram_width)}]
    place $lone $x [expr {$core_y1 - $ram_height - $inset}] R0
}

# Neighbouring macros pair up back to back: the west one faces its pins west,
# the east one east, onto channels that hold the pins' hold buffers. The gap
# between the two keeps their M4 obstructions at the wide-metal spacing.
set pair_gap 0.25
set pairs {}
for {set i 0} {$i < [llength $centres]} {incr i 2} {
    set members [lrange $centres $i [expr {$i + 1}]]
    set centre 0.0
    foreach member $members { set centre [expr {$centre + [lindex $member 1]}] }
    lappend pairs [list [lmap member $members {lindex $member 0}] [expr {$centre / [llength $members]}]]
}

# Each pair goes under its taps, then the pairs are pushed apart to keep the
# channels, first eastwards and then back from the east end.
set placed {}
set next_x $array_x0
foreach pair $pairs {
    lassign $pair members centre
    set width [expr {[llength $members] * ($ram_width + $pair_gap)}]
    set x [expr {max($centre - $width / 2.0, $next_x)}]
    lappend placed [list $members $x $width]
    set next_x [expr {$x + $width + $min_channel}]
}
set limit $array_x1
for {set i [expr {[llength $placed] - 1}]} {$i >= 0} {incr i -1} {
    lassign [lindex $placed $i] members x width
    set x [expr {min($x, $limit - $width)}]
    if {$x < $array_x0} {
        error "macros: the tap macros do not fit between $array_x0 and $array_x1 um"
    }
    lset placed $i 1 $x
    set limit [expr {$x - $min_channel}]
}

foreach entry $placed {
    lassign $entry members x width
    set orientations [expr {[llength $members] == 2 ? {R0 MY} : {R0}}]
    set members [lsort -command {apply {{a b} {expr {$::tap_index($b) - $::tap_index($a)}}}} $members]
    foreach inst $members orientation $orientations {
        set x [expr {[place $inst $x [expr {$core_y0 + $inset}] $orientation] + $pair_gap}]
    }
}

# =============================================================================
# North: servo context, pins facing east onto the formatter pins
# =============================================================================

set servo_x [expr {$core_x0 + 0.58 * $core_width}]
foreach inst $servo_macros {
    place $inst $servo_x [expr {$core_y1 - $ram_height - $inset}] MY
}
