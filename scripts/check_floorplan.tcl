# =============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# =============================================================================

# openroad -exit scripts/check_floorplan.tcl, with DEF_FILE set; exits 1 on a miss.

set platform /opt/orfs/flow/platforms/asap7
set failures 0

proc result {ok name detail} {
    global failures
    if {$ok} {
        puts [format "PASS %-12s %s" $name $detail]
    } else {
        puts [format "FAIL %-12s %s" $name $detail]
        incr failures
    }
}

# Flow settings
set settings [dict create]
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
proc setting {name} { dict get $::settings $name }

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# =============================================================================
# Outline and utilization
# =============================================================================

set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - [setting RFE_ASPECT]) < 0.02 * [setting RFE_ASPECT]}] outline \
    [format "core %.2f x %.2f um, %.3f:1 west to east (target %s:1)" $core_width $core_height $aspect [setting RFE_ASPECT]]

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result [expr {abs($utilization - [setting RFE_UTILIZATION]) <= 3.0}] utilization \
    [format "%.1f%% of the core in cells, taps and macros (target %s%%, within 3)" $utilization [setting RFE_UTILIZATION]]

# =============================================================================
# Macros: orientation, edges and regions
# =============================================================================

proc box {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc flush {value edge} { expr {abs($value - $edge) < 0.15} }

set west_limit [expr {$core_x0 + 0.25 * $core_width}]
set unpaired_taps 0
set tap_order {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    lassign [box $inst] x0 y0 x1 y1
    set corner [expr {[flush $y0 $core_y0] || [flush $y1 $core_y1]}]
    if {$master eq "fakeregfile_128x64"} {
        set ok [expr {$orient eq "MY" && [flush $x0 $core_x0] && $corner}]
        set want "west corner, pins east (MY)"
    } elseif {[string match *reader* $name]} {
        set ok [expr {$x1 <= $west_limit && $corner && $orient in {R0 MY}}]
        set want "west region, on the north or south edge"
    } elseif {[string match *servo* $name]} {
        set ok [expr {[flush $y1 $core_y1] && $x0 > $west_limit && $orient eq "MY"}]
        set want "north edge, east of the west region, pins east (MY)"
    } elseif {[string match *tap* $name]} {
        set partner 0
        foreach other $macros {
            if {$other eq $inst || ![string match *tap* [$other getName]]} continue
            lassign [box $other] ox0 oy0 ox1 oy1
            if {$orient eq "R0" && [$other getOrient] eq "MY" && abs($ox0 - $x1) < 0.4} { set partner 1 }
            if {$orient eq "MY" && [$other getOrient] eq "R0" && abs($ox1 - $x0) < 0.4} { set partner 1 }
        }
        set ok [expr {([flush $y0 $core_y0] || [flush $y1 $core_y1]) && $x0 >= $west_limit - 10.0}]
        set want "south edge, or north edge when unpaired, in the centre"
        if {!$partner} { incr unpaired_taps }
        regexp {(\d+)[^0-9]*$} $name -> tap_index
        lappend tap_order [list $tap_index $x0]
    } else {
        set ok 0
        set want "a known macro"
    }
    result $ok macro [format "%s %s at %.2f %.2f, %s: %s" $name $orient $x0 $y0 $master $want]
}

# Tap macros pair back to back, one left over when their count is odd, and
# stand in index order from the east end, under the taps that they hold.
set tap_count [llength $tap_order]
result [expr {$unpaired_taps == $tap_count % 2}] macro \
    [format "%d of %d tap macros without a back-to-back partner" $unpaired_taps $tap_count]
set west_to_east [lmap entry [lsort -real -index 1 $tap_order] {lindex $entry 0}]
set expected {}
for {set i [expr {$tap_count - 1}]} {$i >= 0} {incr i -1} { lappend expected $i }
result [expr {$west_to_east eq $expected}] macro "tap macros west to east: $west_to_east"

# =============================================================================
# Keep-outs around macros
# =============================================================================

set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set intruders 0
set rows_in 0
foreach inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    set kx0 [expr {$x0 - $halo_x + 0.001}]
    set ky0 [expr {$y0 - $halo_y + 0.001}]
    set kx1 [expr {$x1 + $halo_x - 0.001}]
    set ky1 [expr {$y1 + $halo_y - 0.001}]
    foreach row [$block getRows] {
        lassign [box $row] rx0 ry0 rx1 ry1
        if {$rx0 < $kx1 && $rx1 > $kx0 && $ry0 < $ky1 && $ry1 > $ky0} { incr rows_in }
    }
}
foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    lassign [box $cell] cx0 cy0 cx1 cy1
    foreach inst $macros {
        lassign [box $inst] x0 y0 x1 y1
        if {$cx0 < $x1 + $halo_x - 0.001 && $cx1 > $x0 - $halo_x + 0.001 && $cy0 < $y1 + $halo_y - 0.001 && $cy1 > $y0 - $halo_y + 0.001} {
            incr intruders
        }
    }
}
result [expr {$rows_in == 0 && $intruders == 0}] keepout \
    "$rows_in rows and $intruders cells within the $halo_x x $halo_y um halo of a macro"

# =============================================================================
# Pins by interface
# =============================================================================

set sides {afe_* left clk_core left det_* right fmt_* top ring_* bottom scan_* bottom clk_ring bottom rst_* bottom}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set want $side; break }
    }
    set bpins [$bterm getBPins]
    if {$want eq "" || ![llength $bpins]} {
        lappend misplaced "$name (no side or no pin)"
        continue
    }
    set pin [lindex [[lindex $bpins 0] getBoxes] 0]
    set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [dict create left [expr {$cx - [$die xMin]}] right [expr {[$die xMax] - $cx}] \
                          bottom [expr {$cy - [$die yMin]}] top [expr {[$die yMax] - $cy}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    if {$side ne $want} { lappend misplaced "$name on $side, not $want" }
    incr counted
}
result [expr {![llength $misplaced]}] pins \
    "$counted pins, [llength $misplaced] off their edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

# A configuration that keeps another release's pins names its abstract
# (PIN_REFERENCE_LEF), and every pin must have that shape exactly.
if {[info exists ::env(PIN_REFERENCE_LEF)] && $::env(PIN_REFERENCE_LEF) ne ""} {
    source [file join [file dirname [info script]] .. flow lef_pins.tcl]
    set reference [lef_pins $::env(PIN_REFERENCE_LEF)]
    set dbu [$block getDbUnitsPerMicron]
    set moved {}
    set matched 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $reference $name] || ![llength [$bterm getBPins]]} {
            lappend moved "$name (not in both)"
            continue
        }
        lassign [dict get $reference $name] layer x0 y0 x1 y1
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set want [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
        if {$shape ne $want} {
            lappend moved "$name at $shape, not $want"
        } else {
            incr matched
        }
    }
    if {$matched != [dict size $reference]} {
        lappend moved "[expr {[dict size $reference] - $matched}] pins of the reference not matched"
    }
    result [expr {![llength $moved]}] pin_places \
        "$matched pins where [file tail [file dirname $::env(PIN_REFERENCE_LEF)]] has them[expr {[llength $moved] ? ", [llength $moved] moved: [lrange $moved 0 2]" : ""}]"
}

# =============================================================================
# Scan chains
# =============================================================================

proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The scan inputs and ports that a net reaches in its own polarity, through
# the buffers and inverter pairs that placement and repair put on it
proc scan_loads {net} {
    set inputs {}
    set ports {}
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        foreach bterm [$net getBTerms] {
            if {!$inverted} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                if {!$inverted} { lappend inputs $inst }
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}] }
            }
        }
    }
    list $inputs $ports
}

# A spare flip-flop with every input on a tie-low cell stays off the chains.
proc tied_spare {inst} {
    if {![string match spare_* [$inst getName]]} { return 0 }
    foreach pin {CLK D SE SI} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { return 0 }
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
        }
        if {!$tied} { return 0 }
    }
    return 1
}

set plain 0
set flops 0
set spares 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|ASYNC)} $master]} { incr plain }
    if {[string match SDF* $master]} {
        if {[tied_spare $inst]} { incr spares } else { incr flops }
    }
}

set chains 0
set stitched 0
set chain_faults {}
for {set index 0} {$index < 16} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$index\] missing"
        continue
    }
    set net [$bterm getNet]
    set domains {}
    set length 0
    set ended 0
    while {$length <= $flops} {
        lassign [scan_loads $net] next ports
        if {[llength $next] == 0} {
            set ended [expr {"scan_out\[$index\]" in $ports}]
            break
        }
        if {[llength $next] > 1} { lappend chain_faults "chain $index forks"; break }
        set flop [lindex $next 0]
        set domain [clock_root [[$flop findITerm CLK] getNet]]
        if {$domain ni $domains} { lappend domains $domain }
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    set want [expr {$index == 15 ? "clk_ring" : "clk_core"}]
    if {!$ended} { lappend chain_faults "chain $index does not reach scan_out\[$index\]" }
    if {$domains ne [list $want]} { lappend chain_faults "chain $index clocked by {$domains}, not $want" }
    if {$ended && $domains eq [list $want]} { incr chains }
    incr stitched $length
}
result [expr {$chains == 16 && ![llength $chain_faults] && $stitched == $flops && $plain == 0}] scan \
    "$chains of 16 chains whole and in one domain, $stitched of $flops scan flip-flops stitched, $spares tied-off spares, $plain plain flip-flops[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 4]" : ""}]"

# =============================================================================
# Routing layers
# =============================================================================

set tech [ord::get_db_tech]
set top_level [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
set limit_level [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > $limit_level} { lappend high "pin [$bterm getName] on [$layer getName]" }
        }
    }
}
# Signal wiring, read from the NETS section of the DEF
set def [open $::env(DEF_FILE)]
set in_nets 0
set wired_levels {}
while {[gets $def line] >= 0} {
    if {!$in_nets} {
        set in_nets [regexp {^NETS\s} $line]
        continue
    }
    if {[string match "END NETS*" $line]} break
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
        dict set wired_levels $layer 1
    }
}
close $def
foreach layer [dict keys $wired_levels] {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] > $limit_level} { lappend high "wires on $layer" }
}

result [expr {$top_level <= $limit_level && [setting MIN_ROUTING_LAYER] in {M1 M2} && ![llength $high]}] layers \
    "signals [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER] in the flow, [llength $high] pins or wires above M7"

puts "check_floorplan: [expr {$failures ? "FAIL, $failures checks missed" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
