# =============================================================================
# pins.tcl : pin regions by interface
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

set die_width  [um [$die dx]]
set die_height [um [$die dy]]

proc ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    return $names
}

# Macro boxes in microns
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$inst getMaster] getName] [$inst getName]]
}

# Stretches of the south edge free of macros that stand on it, widest first
proc south_gaps {boxes core} {
    set edge [um [$core yMin]]
    set spans {}
    foreach box $boxes {
        if {abs([lindex $box 1] - $edge) < 0.5} { lappend spans [lrange $box 0 2 ] }
    }
    set spans [lsort -real -index 0 $spans]
    set gaps {}
    set x [um [$core xMin]]
    foreach span $spans {
        lassign $span x0 y0 x1
        if {$x0 - $x > 4.0} { lappend gaps [list $x $x0] }
        set x [expr {max($x, $x1)}]
    }
    if {[um [$core xMax]] - $x > 4.0} { lappend gaps [list $x [um [$core xMax]]] }
    return $gaps
}

proc region {edge begin end} {
    format "%s:%.2f-%.2f" $edge $begin $end
}

# =============================================================================
# West: AFE and core clock, between the delay macros
# =============================================================================

set north_delay [lindex [lsort -real -index 1 -decreasing [lsearch -all -inline -index 4 $boxes fakeregfile_128x64]] 0]
set south_delay [lindex [lsort -real -index 1 [lsearch -all -inline -index 4 $boxes fakeregfile_128x64]] 0]
set west [region left [expr {[lindex $south_delay 3] + 2.0}] [expr {[lindex $north_delay 1] - 2.0}]]
set_io_pin_constraint -pin_names [ports {afe_* clk_core}] -region $west

# =============================================================================
# East: detector, in the middle of the edge
# =============================================================================

set east [region right [expr {0.3 * $die_height}] [expr {0.7 * $die_height}]]
set_io_pin_constraint -pin_names [ports {det_*}] -region $east

# =============================================================================
# North: formatter, east of the servo context
# =============================================================================

set servo [lindex [lsearch -all -inline -glob -index 5 $boxes *servo*] 0]
set north [region top [expr {[lindex $servo 2] + 2.0}] [expr {min([lindex $servo 2] + 40.0, $die_width - 2.0)}]]
set_io_pin_constraint -pin_names [ports {fmt_*}] -region $north

# =============================================================================
# South: register ring and scan, in the channels nearest the centre
# =============================================================================

set middle [expr {$die_width / 2.0}]
set gaps [lmap gap [south_gaps $boxes $core] {
    list {*}$gap [expr {abs(([lindex $gap 0] + [lindex $gap 1]) / 2.0 - $middle)}]
}]
set gaps [lsort -real -index 2 $gaps]
lassign [lindex $gaps 0] ring_x0 ring_x1
lassign [lindex $gaps 1] scan_x0 scan_x1

set_io_pin_constraint -pin_names [ports {ring_* clk_ring rst_*}] \
    -region [region bottom [expr {$ring_x0 + 1.0}] [expr {$ring_x1 - 1.0}]]
set_io_pin_constraint -pin_names [ports {scan_*}] \
    -region [region bottom [expr {$scan_x0 + 1.0}] [expr {$scan_x1 - 1.0}]]

puts "pins: west $west, east $east, north $north"
puts "pins: south ring $ring_x0-$ring_x1, scan $scan_x0-$scan_x1"
