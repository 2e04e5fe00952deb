# =============================================================================
# clock_arrivals.tcl : register clock arrivals at one corner
# =============================================================================

set corner   $::env(CORNER)
set def_file $::env(DEF_FILE)
set spef     $::env(SPEF_FILE)
set csv_file $::env(CSV_FILE)
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rfe_func.sdc"}]

if {$corner ni {SS FF}} {
    error "CORNER must be SS or FF, not '$corner'"
}

# =============================================================================
# Libraries and layout
# =============================================================================

set platform /opt/orfs/flow/platforms/asap7
set lib_dir  $platform/lib/NLDM

foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
}
# The macros have a typical view only, which serves at both corners.
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file

# Every instance with logic must have a timing view
set unlinked 0
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"
        && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $inst ref_name]]} {
        puts "no timing view: [get_full_name $inst] ([get_property $inst ref_name])"
        incr unlinked
    }
}
if {$unlinked > 0} {
    error "$unlinked instances have no timing view at $corner"
}

# =============================================================================
# Parasitics
# =============================================================================

# Extracted parasitics reach the timer only through a SPEF, so the file is
# written and read back.
if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    # The kit's via resistances, which the technology LEF leaves out
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef.tmp
    file rename -force $spef.tmp $spef
}
read_spef $spef

# =============================================================================
# Constraints
# =============================================================================

read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_wns -digits 1

# =============================================================================
# Parasitic coverage
# =============================================================================

proc connected_pins {pin} {
    set pins {}
    set iter [$pin connected_pin_iterator]
    while {[$iter has_next]} {
        set other [$iter next]
        if {$other ne $pin && ([$other is_leaf] || [$other is_top_level_port])} {
            lappend pins $other
        }
    }
    $iter finish
    return $pins
}

# Outputs that drive nothing (unused carry and memory outputs) have no
# parasitics, so only a driver with a load counts.
with_output_to_variable report_text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report_text]} {
    error "no parasitic annotation report"
}
set unannotated 0
foreach line [split $report_text "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [[sta::top_instance] find_pin $name]
    }
    foreach other [connected_pins $driver] {
        if {[$other is_load]} {
            puts "no parasitics: $name"
            incr unannotated
            break
        }
    }
}
if {$unannotated > 0} {
    error "$unannotated driven nets have no parasitics"
}

# =============================================================================
# Cell classes
# =============================================================================

# Rising-edge flip-flops of either clock, memory macros left out
proc flip_flop {cell} {
    return [expr {[info exists ::flip_flops([get_full_name $cell])]}]
}

proc follows_through {cell} {
    set lib_cell [$cell liberty_cell]
    if {$lib_cell eq "NULL"} {
        return none
    }
    if {[$lib_cell is_buffer] || [$lib_cell is_inverter]} {
        return buffer
    }
    # A gate is a cell whose arcs are all combinational and that has no clock pin,
    # which leaves out clock gates, tie cells and macros.
    set arc_sets [$lib_cell timing_arc_sets]
    if {[llength $arc_sets] == 0} {
        return none
    }
    foreach arc_set $arc_sets {
        if {[$arc_set role] ne "combinational"} {
            return none
        }
    }
    foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
        if {[get_property $lib_pin is_clock]} {
            return none
        }
    }
    return gate
}

proc output_pins {cell} {
    return [get_pins -of_objects $cell -filter "direction == output"]
}

proc input_pins {cell} {
    return [get_pins -of_objects $cell -filter "direction == input"]
}

# =============================================================================
# Port registers
# =============================================================================

# A port register is a rising-edge flip-flop whose D or SI input is reached from
# a timed input port, or whose output reaches an output port, through any number
# of buffers and inverters and at most one other single-stage gate. The clock
# ports, the asynchronous resets and scan_en (a constant in func) start no walk.
set skipped_inputs {rst_core_n rst_ring_n scan_en}
set data_pins      {D SI}

proc walk_forward {driver gates} {
    global data_pins port_registers port_hits start_port
    foreach load [connected_pins $driver] {
        if {![$load is_load]} {
            continue
        }
        set cell [$load instance]
        if {[flip_flop $cell]} {
            if {[$load port_name] in $data_pins} {
                set port_registers([get_full_name $cell]) 1
                incr port_hits($start_port)
            }
            continue
        }
        set class [follows_through $cell]
        if {$class eq "gate"} {
            if {$gates > 0} {
                continue
            }
            set next_gates 1
        } elseif {$class eq "buffer"} {
            set next_gates $gates
        } else {
            continue
        }
        foreach output [output_pins $cell] {
            walk_forward $output $next_gates
        }
    }
}

proc walk_backward {load gates} {
    global port_registers port_hits start_port
    foreach driver [connected_pins $load] {
        if {![$driver is_driver]} {
            continue
        }
        set cell [$driver instance]
        if {[flip_flop $cell]} {
            set port_registers([get_full_name $cell]) 1
            incr port_hits($start_port)
            continue
        }
        set class [follows_through $cell]
        if {$class eq "gate"} {
            if {$gates > 0} {
                continue
            }
            set next_gates 1
        } elseif {$class eq "buffer"} {
            set next_gates $gates
        } else {
            continue
        }
        foreach input [input_pins $cell] {
            walk_backward $input $next_gates
        }
    }
}

# Rising-edge flip-flops by clock
set clock_names {}
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_names [get_full_name $clock]
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach clock_name $clock_names {
    set register_pins($clock_name) {}
    foreach clock_pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
        set cell [$clock_pin instance]
        if {[get_property [$cell liberty_cell] is_memory]} {
            continue
        }
        set flip_flops([get_full_name $cell]) $clock_name
        lappend register_pins($clock_name) $clock_pin
    }
}

set top [sta::top_instance]
foreach port [all_inputs] {
    set start_port [get_full_name $port]
    if {$start_port in $clock_ports || $start_port in $skipped_inputs} {
        continue
    }
    set port_hits($start_port) 0
    walk_forward [$top find_pin $start_port] 0
}
foreach port [all_outputs] {
    set start_port [get_full_name $port]
    set port_hits($start_port) 0
    walk_backward [$top find_pin $start_port] 0
}

# Ports without a port register
set lone_ports {}
foreach name [lsort -dictionary [array names port_hits]] {
    if {$port_hits($name) == 0} {
        lappend lone_ports $name
    }
}
puts "ports that reach no flip-flop within one gate: [llength $lone_ports]"
foreach name $lone_ports {
    puts "  $name"
}

# =============================================================================
# Arrivals
# =============================================================================

# The arrival is the mean of the early and late rising arrival, in ps from the
# clock edge at the clock port, so it includes the delay of the driving cell
# that the constraints put on that port. A path that does not start at the
# rising edge of the register's own clock port makes the measurement invalid.
set csv [open $csv_file.tmp w]
puts $csv "clock,pin,arrival_ps,port_register"
set faults 0
foreach clock_name $clock_names {
    set clock_port [get_full_name [get_property [get_clocks $clock_name] sources]]
    set count 0
    set ports 0
    foreach clock_pin $register_pins($clock_name) {
        set vertex [lindex [$clock_pin vertices] 0]
        set sum 0.0
        foreach min_max {min max} {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
            if {$path eq "NULL"} {
                puts "no $min_max arrival at [get_full_name $clock_pin]"
                incr faults
                break
            }
            set start [$path start_path]
            if {[get_full_name [$start pin]] ne $clock_port || [$start edge] ne "^"} {
                puts "$min_max arrival at [get_full_name $clock_pin] starts at [get_full_name [$start pin]] [$start edge]"
                incr faults
                break
            }
            set sum [expr {$sum + [$path arrival] - [$start arrival]}]
        }
        set cell_name [get_full_name [$clock_pin instance]]
        set flag [info exists port_registers($cell_name)]
        puts $csv [format "%s,%s,%.2f,%d" $clock_name [get_full_name $clock_pin] [expr {$sum / 2.0 * 1e12}] $flag]
        incr count
        incr ports $flag
    }
    puts "$clock_name: $count rising-edge flip-flops, $ports port registers"
}
close $csv

if {$faults > 0} {
    error "$faults clock pins without a valid rising arrival"
}
file rename -force $csv_file.tmp $csv_file

# =============================================================================
# Macro clock pins
# =============================================================================

# Written only when asked for, with the same measure as the flip-flops. Each
# macro clock pin is given with the mean arrival of the flip-flops that feed
# the macro's inputs and of those that its outputs reach.
proc rise_arrival {clock_pin} {
    set vertex [lindex [$clock_pin vertices] 0]
    set sum 0.0
    foreach min_max {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
        if {$path eq "NULL"} {
            error "no $min_max arrival at [get_full_name $clock_pin]"
        }
        set start [$path start_path]
        set ::arrival_source [get_full_name [$start pin]]
        set sum [expr {$sum + [$path arrival] - [$start arrival]}]
    }
    return [expr {$sum / 2.0 * 1e12}]
}

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set cell [$pin instance]
        if {![info exists ::flip_flops([get_full_name $cell])]} continue
        foreach clock_pin [get_pins -of_objects $cell] {
            if {[get_property [$clock_pin liberty_port] is_clock]} {
                set sum [expr {$sum + [rise_arrival $clock_pin]}]
                incr count
            }
        }
    }
    if {$count == 0} {
        return [list 0 0]
    }
    return [list [expr {$sum / $count}] $count]
}

if {[info exists ::env(MACRO_CSV_FILE)]} {
    set csv [open $::env(MACRO_CSV_FILE).tmp w]
    puts $csv "clock,pin,arrival_ps,feeding_ps,feeding,reading_ps,reading"
    set count 0
    foreach cell [get_cells *] {
        set lib_cell [$cell liberty_cell]
        if {$lib_cell eq "NULL" || ![get_property $lib_cell is_memory]} continue
        set inputs {}
        set outputs {}
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property [$pin liberty_port] is_clock]} continue
            if {[get_property $pin direction] eq "input"} {
                lappend inputs $pin
            } else {
                lappend outputs $pin
            }
        }
        lassign [mean_arrival [get_fanin -to $inputs -flat -startpoints_only]] feeding feeders
        lassign [mean_arrival [get_fanout -from $outputs -flat -endpoints_only]] reading readers
        foreach clock_pin [get_pins -of_objects $cell] {
            if {![get_property [$clock_pin liberty_port] is_clock]} continue
            set arrival [rise_arrival $clock_pin]
            puts $csv [format "%s,%s,%.2f,%.2f,%d,%.2f,%d" $::arrival_source [get_full_name $clock_pin] $arrival \
                $feeding $feeders $reading $readers]
            incr count
        }
    }
    close $csv
    if {$count == 0} {
        error "no macro clock pin found"
    }
    file rename -force $::env(MACRO_CSV_FILE).tmp $::env(MACRO_CSV_FILE)
    puts "macros: $count clock pins"
}
