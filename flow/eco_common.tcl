# =============================================================================
# eco_common.tcl : procedures shared by the release 1.1 ECO steps
# =============================================================================

# =============================================================================
# Timing
# =============================================================================

proc eco_constraints {} {
    set ::clock_tree_built 1
    source $::env(RFE_SDC_FILE)
    set_propagated_clock [all_clocks]
}

# Sign-off's extraction of the start database. The kit has one set of
# parasitics, so each corner reads the same file.
proc eco_read_signoff_parasitics {} {
    set spef $::env(RFE_ECO_SPEF)
    if {![file readable $spef]} {
        error "eco: cannot read sign-off's parasitics $spef"
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    eco_constraints
}

proc eco_read_extracted {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    eco_constraints
}

proc eco_report_slack {when} {
    set setup [expr {[worst_slack -max] * 1.0}]
    set hold  [expr {[worst_slack -min] * 1.0}]
    puts [format "eco %-6s setup %8.2f ps  hold %8.2f ps  setup tns %10.2f ps  hold tns %10.2f ps" \
        $when $setup $hold [total_negative_slack -max] [total_negative_slack -min]]
    set report $::env(REPORTS_DIR)/5_4_eco_$when.rpt
    report_checks -path_delay max -group_path_count 5 -digits 1 > $report
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
}

# Worst setup and hold through each net, after the edit
proc eco_report_nets {nets} {
    foreach net $nets {
        set name [$net getName]
        set slacks {}
        foreach side {max min} {
            set paths [find_timing_paths -through [get_nets $name] -path_delay $side]
            if {![llength $paths]} {
                error "eco: no timed path through $name"
            }
            lappend slacks [sta::time_sta_ui [[lindex $paths 0] slack]]
        }
        puts [format "eco: net %-28s setup %8.2f ps  hold %8.2f ps" $name {*}$slacks]
    }
}

# =============================================================================
# Netlist
# =============================================================================

proc eco_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc eco_iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A net of the start database, checked against its driver and loads so that
# the edit cannot land on another netlist
proc eco_net {name master loads} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    set driver {}
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend driver [[[$iterm getInst] getMaster] getName]
        } else {
            lappend found [eco_iterm_name $iterm]
        }
    }
    if {$driver ne [list $master] || [lsort $found] ne [lsort $loads]} {
        error "eco: net $name is driven by '$driver' and loads '$found', not $master and '$loads'"
    }
    return $net
}

proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc eco_new_net {block name} {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

proc eco_connect {inst pin net} {
    set iterm [eco_pin $inst $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    puts "eco: [eco_iterm_name $iterm] to [$net getName]"
}

proc eco_move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
        puts "eco: [eco_iterm_name $iterm] to [$net getName]"
    }
}

# =============================================================================
# Spare cells
# =============================================================================

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare is free while every input is on its group's tie net and its
# output drives nothing.
proc eco_spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
            return 0
        }
    }
    return 1
}

# Prefix of the spare group nearest to a point whose given kinds are all free
proc eco_nearest_group {block x y kinds} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^(spare_[a-z]+_\d+)_} $name -> prefix]} {
            dict lappend cells $prefix $inst
        }
    }
    set best {}
    set best_distance {}
    dict for {prefix insts} $cells {
        set usable 1
        foreach kind $kinds {
            set inst [$block findInst ${prefix}_$kind]
            if {$inst eq "NULL" || ![eco_spare_free $inst]} { set usable 0 }
        }
        if {!$usable} continue
        set sum_x 0
        set sum_y 0
        foreach inst $insts {
            lassign [eco_center $inst] cx cy
            incr sum_x $cx
            incr sum_y $cy
        }
        set distance [expr {abs($sum_x / [llength $insts] - $x) + abs($sum_y / [llength $insts] - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $prefix
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "eco: no spare group has $kinds free"
    }
    puts [format "eco: nearest group %s, %.1f um" $best [expr {double($best_distance) / [$block getDefUnits]}]]
    return $best
}

# dont_touch comes off the used spares and their tie net for the edit, and
# goes back on once it is made.
proc eco_release {tie_net insts} {
    $tie_net setDoNotTouch 0
    foreach inst $insts {
        $inst setDoNotTouch 0
    }
}

proc eco_hold {insts tie_net} {
    foreach inst $insts {
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
}

# =============================================================================
# Placement and routing
# =============================================================================

proc eco_placement {block} {
    set placement [dict create]
    foreach inst [$block getInsts] {
        dict set placement [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $placement
}

proc eco_check_unplaced {block before} {
    set after [eco_placement $block]
    set changed 0
    dict for {name entry} $before {
        if {![dict exists $after $name] || [dict get $after $name] ne $entry} {
            puts "eco: cell $name changed"
            incr changed
        }
    }
    dict for {name entry} $after {
        if {![dict exists $before $name]} {
            puts "eco: cell $name added"
            incr changed
        }
    }
    if {$changed} {
        error "eco: $changed cells changed in a metal step"
    }
    puts "eco: no cell added, removed, moved or resized"
}

proc eco_route {nets drc_report} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $nets] nets rerouted"

    global_route -end_incremental
    detailed_route -output_drc $drc_report -or_seed 1 -droute_end_iter 64 -verbose 1

    set markers 0
    if {[file exists $drc_report]} {
        set report [open $drc_report]
        set markers [regexp -all -line {^\s*violation type} [read $report]]
        close $report
    }
    if {$markers > 0} {
        error "eco: the router left $markers markers"
    }
    puts "eco: routed with no marker"
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no driving cell"
}

# The link of a scan chain, from one scan flip-flop's QN straight into the
# SI of another, nearest to a point. A link whose flip-flops hang on the
# given clock net is taken first, since shift hold then stays within one
# leaf: each flip-flop on another net counts as 100 um of distance.
proc eco_nearest_link {block clock_net x y} {
    set penalty [expr {100 * [$block getDefUnits]}]
    set best {}
    set best_distance {}
    foreach to [$block getInsts] {
        if {[string match spare_* [$to getName]] || ![string match SDFH* [[$to getMaster] getName]]} continue
        set si_net [[eco_pin $to SI] getNet]
        if {$si_net eq "NULL"} continue
        set from {}
        foreach driver [$si_net getITerms] {
            if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "QN"
                && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
                set from [$driver getInst]
            }
        }
        if {$from eq {}} continue
        lassign [eco_center $to] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        foreach inst [list $from $to] {
            if {[[eco_pin $inst CLK] getNet] ne $clock_net} { incr distance $penalty }
        }
        if {$best eq {} || $distance < $best_distance} {
            set best [list $from $to]
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "eco: no scan chain link found"
    }
    return $best
}

# =============================================================================
# Register map
# =============================================================================

# A used spare flip-flop keeps its name in the layout. The map names the
# register of the patched RTL that it stands for, for the equivalence proof.
proc eco_begin_map {} {
    set map [open $::env(RESULTS_DIR)/eco_registers.txt w]
    puts $map "# spare flip-flop, register of the patched RTL"
    close $map
}

proc eco_map_register {spare register} {
    set map [open $::env(RESULTS_DIR)/eco_registers.txt a]
    puts $map "[$spare getName] $register"
    close $map
    puts "eco: [$spare getName] stands for $register"
}
