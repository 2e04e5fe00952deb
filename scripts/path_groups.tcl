# =============================================================================
# path_groups.tcl : worst slack by path group, one mode and corner
# =============================================================================

set mode     $::env(MODE)
set corner   $::env(CORNER)
# A layout stage's database may stand in for the routed DEF and its SPEF
# (STAGE_ODB): its wires are then estimated from placement, or from global
# routing where the database holds it (STAGE_WIRES = global_routing).
set stage_odb   [expr {[info exists ::env(STAGE_ODB)] ? $::env(STAGE_ODB) : ""}]
set stage_wires [expr {[info exists ::env(STAGE_WIRES)] ? $::env(STAGE_WIRES) : "placement"}]
# Before the clock tree a stage is timed with ideal clocks (STAGE_CLOCKS = ideal).
set stage_clocks [expr {[info exists ::env(STAGE_CLOCKS)] ? $::env(STAGE_CLOCKS) : "propagated"}]
if {$stage_odb ne ""} {
    set def_file $stage_odb
    set spef     $stage_odb
} else {
    set def_file $::env(DEF_FILE)
    set spef     $::env(SPEF_FILE)
}
set sdc_file $::env(SDC_FILE)
set copies   $::env(LIBERTY_COPIES)
set tsv_file $::env(TSV_FILE)
set rpt_file $::env(REPORT_FILE)
set afe_file $::env(AFE_FILE)

# Setup is read at the slow corner and hold at the fast one.
switch $corner {
    SS      { set side max }
    FF      { set side min }
    default { error "CORNER must be SS or FF, not '$corner'" }
}

foreach file [list $def_file $spef $sdc_file] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# =============================================================================
# Libraries and layout
# =============================================================================

set platform /opt/orfs/flow/platforms/asap7
set lib_dir  $platform/lib/NLDM

# Sign-off times the flip-flops behind a clock gate whose enable is held at 1,
# which the kit's sequential views leave untimed, so its own copies of those
# views are read wherever it wrote one.
proc liberty_file {path} {
    if {![file exists $path]} {
        set path $path.gz
    }
    set copy $::copies$path
    if {[file exists $copy]} {
        return $copy
    }
    if {![file exists $path]} {
        error "no Liberty file $path"
    }
    return $path
}

foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        read_liberty [liberty_file $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib]
    }
}
# The macros have a typical view only, which serves at both corners.
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

if {$stage_odb ne ""} {
    read_db $stage_odb
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64} {
        read_lef $platform/lef/$macro.lef
    }
    read_def $def_file
}

# =============================================================================
# Parasitics and constraints
# =============================================================================

# The port budgets ask for the mean register arrival, so the SPEF is read
# before the constraints. It is read again after them, because a load that
# the constraints set afterwards is timed wrongly until then. A stage's
# database has its wires estimated in the same two places.
proc read_wires {} {
    if {$::stage_odb eq ""} {
        read_spef $::spef
        return
    }
    set ::env(PLATFORM_DIR) $::platform
    source [file join [file dirname [info script]] .. flow layer_rc.tcl]
    if {$::stage_wires eq "global_routing"} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}
read_wires
set propagated [expr {$stage_odb eq "" || $stage_clocks ne "ideal"}]
if {$propagated} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$propagated} {
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
}
# The layout tool that reads a stage's database has neither switch, and the
# block has no asynchronous reset pin and no clock gate built of plain gates.
if {$stage_odb eq ""} {
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}
read_wires

# =============================================================================
# Start and end points
# =============================================================================

proc is_macro {cell} {
    return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

# Clock pins of the flip-flops, macros left out
set flop_pins {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
    if {[is_macro [$pin instance]]} {
        lappend macro_pins $pin
    } else {
        lappend flop_pins $pin
    }
}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [sta::find_instance [$inst getName]]
    }
}
if {![llength $macros] || ![llength $macro_pins]} {
    error "no macro found"
}

proc clock_flops {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![is_macro [$pin instance]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Registers, clock gates and macros carry their unit as the first level of
# their name. A unit is matched by a prefix of that name.
proc unit_cells {prefix} {
    set cells {}
    foreach cell [get_cells -quiet "$prefix.*"] {
        if {![is_macro $cell]} {
            lappend cells $cell
        }
    }
    return $cells
}

# Every flip-flop must belong to one of the units below. The spare
# flip-flops have every input tied low and start or end no path.
set units {u_core_reset u_ring_reset u_capture u_interp u_timing u_eq u_servo u_context u_ring}
set strays 0
foreach pin $flop_pins {
    set name [get_full_name [$pin instance]]
    if {[string match spare_* $name]} continue
    if {[lindex [split $name .] 0] ni $units} {
        puts "flip-flop outside the listed units: $name"
        incr strays
    }
}
if {$strays > 0} {
    error "$strays flip-flops belong to no listed unit"
}

# =============================================================================
# Groups
# =============================================================================

# name, kind of path, -from, -to, sides. A kind of "bound" takes only the
# paths under set_max_delay, "clocked" only the others.
set groups [list \
    [list "AFE inputs"              clocked [get_ports {afe_adc_*}]                  {} {max min}] \
    [list "Formatter inputs"        clocked [get_ports {fmt_servo_gate fmt_read_gate fmt_band*}] {} {max min}] \
    [list "Ring inputs"             clocked [get_ports {ring_in_*}]                  {} {max min}] \
    [list "Scan inputs"             clocked [get_ports {scan_in*}]                   {} {max min}] \
    [list "AFE outputs"             clocked {} [get_ports {afe_gain_* afe_offset_*}] {max min}] \
    [list "Detector outputs"        clocked {} [get_ports {det_*}]                   {max min}] \
    [list "Formatter outputs"       clocked {} [get_ports {fmt_pes* fmt_track_id* fmt_servo_valid fmt_sam_found}] {max min}] \
    [list "Ring outputs"            clocked {} [get_ports {ring_out_*}]              {max min}] \
    [list "Scan outputs"            clocked {} [get_ports {scan_out*}]               {max min}] \
    [list "Reset synchronizers"     clocked $flop_pins [concat [unit_cells u_core_reset] [unit_cells u_ring_reset]] {max min}] \
    [list "Capture"                 clocked $flop_pins [unit_cells u_capture]        {max min}] \
    [list "Interpolators"           clocked $flop_pins [unit_cells u_interp]         {max min}] \
    [list "Timing loops"            clocked $flop_pins [unit_cells u_timing]         {max min}] \
    [list "Equalizer row a"         clocked $flop_pins [unit_cells u_eq.u_row_a]     {max min}] \
    [list "Equalizer row b"         clocked $flop_pins [unit_cells u_eq.u_row_b]     {max min}] \
    [list "Row sums and slicer"     clocked $flop_pins [unit_cells u_eq.u_decision]  {max min}] \
    [list "Servo"                   clocked $flop_pins [unit_cells u_servo]          {max min}] \
    [list "Context"                 clocked $flop_pins [unit_cells u_context]        {max min}] \
    [list "Ring node"               clocked $flop_pins [unit_cells u_ring]           {max min}] \
    [list "Into the macros"         clocked $flop_pins $macros                       {max min}] \
    [list "Out of the macros"       clocked $macro_pins {}                           {max min}] \
    [list "Crossings ring to core"  bound [clock_flops clk_ring] [get_clocks clk_core] {max}] \
    [list "Crossings core to ring"  bound [clock_flops clk_core] [get_clocks clk_ring] {max}] \
    [list "Reset inputs"            bound [get_ports {rst_core_n rst_ring_n}]       {}  {max}] \
]

# The equalizer has no flip-flop outside its rows and its decision stage.
set eq_cells [llength [unit_cells u_eq]]
set eq_parts [expr {[llength [unit_cells u_eq.u_row_a]] + [llength [unit_cells u_eq.u_row_b]]
                    + [llength [unit_cells u_eq.u_decision]]}]
if {$eq_cells != $eq_parts} {
    error "[expr {$eq_cells - $eq_parts}] equalizer cells lie outside its rows and decision stage"
}

proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

# Worst path end of a group, or an empty string
proc worst_end {kind from to side} {
    set options [list -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $from]} { lappend options -from $from }
    if {[llength $to]}   { lappend options -to $to }
    foreach end [find_timing_paths {*}$options] {
        if {[$end is_path_delay] == ($kind eq "bound")} {
            return $end
        }
    }
    return ""
}

set tsv [open $tsv_file.tmp w]
puts $tsv [join [list session $mode $corner $side] \t]

set empty {}
set group_worst 1.0
foreach group $groups {
    lassign $group name kind from to sides
    if {$side ni $sides} {
        puts $tsv [join [list group $name $side untimed] \t]
        continue
    }
    set end [worst_end $kind $from $to $side]
    if {$end eq ""} {
        lappend empty $name
        continue
    }
    set slack [$end slack]
    set group_worst [expr {min($group_worst, $slack)}]
    puts $tsv [join [list group $name $side [ps $slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]] \t]
    puts [format "%-24s %s %10s ps" $name $side [ps $slack]]
}
if {[llength $empty]} {
    close $tsv
    error "groups that match no path in $mode at $corner: [join $empty {, }]"
}

# The groups must hold the worst path of the session.
set worst [sta::worst_slack_cmd $side]
puts $tsv [join [list worst $side [ps $worst]] \t]
if {$group_worst > $worst + 1e-15} {
    close $tsv
    error "the worst path ([ps $worst] ps) lies in no group, whose worst is [ps $group_worst] ps"
}

# =============================================================================
# Reports
# =============================================================================

set_cmd_units -time ps -capacitance fF

# Five worst paths of the session, sorted across the timer's path groups
with_output_to_variable text [list report_checks -path_delay $side -group_path_count 5 -sort_by_slack \
    -format full -digits 2]
set report [open $rpt_file.tmp w]
puts $report $text
close $report

# Worst path of every AFE input, with input pins, so that wires show
set report [open $afe_file.tmp w]
foreach port [get_ports {afe_adc_*}] {
    with_output_to_variable text [list report_checks -from $port -path_delay $side -fields {input_pins} \
        -format full -digits 2]
    if {[string first "Startpoint: [get_full_name $port] " $text] < 0} {
        close $tsv
        error "no path from [get_full_name $port]"
    }
    puts $report $text
}
close $report

# Worst paths of each group, where asked (GROUP_PATHS_FILE, GROUP_PATHS)
if {[info exists ::env(GROUP_PATHS_FILE)]} {
    set count [expr {[info exists ::env(GROUP_PATHS)] ? $::env(GROUP_PATHS) : 3}]
    set report [open $::env(GROUP_PATHS_FILE).tmp w]
    foreach group $groups {
        lassign $group name kind from to sides
        if {$side ni $sides || $kind ne "clocked"} continue
        set options [list -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
                     -fields {fanout} -format full_clock_expanded -digits 2]
        if {[llength $from]} { lappend options -from $from }
        if {[llength $to]}   { lappend options -to $to }
        with_output_to_variable text [list report_checks {*}$options]
        puts $report "==== group $name"
        puts $report $text
    }
    close $report
    file rename -force $::env(GROUP_PATHS_FILE).tmp $::env(GROUP_PATHS_FILE)
}

puts $tsv "end"
close $tsv
file rename -force $rpt_file.tmp $rpt_file
file rename -force $afe_file.tmp $afe_file
file rename -force $tsv_file.tmp $tsv_file
