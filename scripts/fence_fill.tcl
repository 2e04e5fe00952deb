# =============================================================================
# fence_fill.tcl : cell density inside each tap-row fence
# =============================================================================

set def_file  $::env(DEF_FILE)
set place_log $::env(PLACE_LOG)
set limit     $::env(FENCE_LIMIT)

foreach file [list $def_file $place_log] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# Fences as the row placement wrote them
set fences {}
set handle [open $place_log]
while {[gets $handle line] >= 0} {
    if {[regexp {^rows: fence (\S+)} $line -> name]} {
        lappend fences $name
        set boxes($name) {}
    } elseif {[regexp {^rows:   box (\S+) (\S+) (\S+) (\S+)$} $line -> x0 y0 x1 y1]} {
        lappend boxes([lindex $fences end]) [list $x0 $y0 $x1 $y1]
    }
}
close $handle
if {![llength $fences]} {
    error "no fence in $place_log"
}

set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cell area by fence, fill and decap left out, a cell counted where its
# centre lies
foreach name $fences {
    set area($name)  0.0
    set room($name)  0.0
    set holds($name) 0
    foreach box $boxes($name) {
        lassign $box x0 y0 x1 y1
        set room($name) [expr {$room($name) + ($x1 - $x0) * ($y1 - $y0)}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
    foreach name $fences {
        foreach box $boxes($name) {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set area($name) [expr {$area($name) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                if {[string match hold* [$inst getName]]} {
                    incr holds($name)
                }
                break
            }
        }
    }
}

set failed 0
foreach name $fences {
    if {$room($name) <= 0.0 || $area($name) <= 0.0} {
        puts "FAIL fence_fill  $name holds no cell"
        incr failed
        continue
    }
    set fill [expr {100.0 * $area($name) / $room($name)}]
    set verdict [expr {$fill <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "%s fence_fill  %-16s %5.1f%% of %6.0f um2, %4d hold buffers, limit %s%%" \
        $verdict $name $fill $room($name) $holds($name) $limit]
}
if {$failed} {
    error "$failed fences over $limit% or empty"
}
