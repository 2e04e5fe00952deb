# =============================================================================
# spare_slack.tcl : register endpoint slack and place, one corner
# =============================================================================

set corner  $::env(SPARE_CORNER)
set def     $::env(SPARE_DEF)
set spef    $::env(SPARE_SPEF)
set sdc     $::env(SPARE_SDC)
set copies  $::env(SPARE_LIBERTY_COPIES)
set out     $::env(SPARE_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Setup is read at the slow corner and hold at the fast one.
switch $corner {
    SS      { set side max; set check setup }
    FF      { set side min; set check hold }
    default { error "SPARE_CORNER must be SS or FF, not '$corner'" }
}

foreach file [list $def $spef $sdc] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
if {![file isdirectory $copies]} {
    error "no sign-off Liberty folder $copies"
}

# =============================================================================
# Libraries, layout, parasitics and constraints
# =============================================================================

# Sign-off's own copies of the sequential views time the flip-flops behind
# a clock gate whose enable is held, so a copy is read wherever one exists.
proc liberty_file {path} {
    if {![file exists $path]} {
        set path $path.gz
    }
    if {[file exists $::copies$path]} {
        return $::copies$path
    }
    if {![file exists $path]} {
        error "no Liberty file $path"
    }
    return $path
}

# Libraries of this corner only
foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        read_liberty [liberty_file $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib]
    }
}
# The macros have a typical view only, which serves at both corners.
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# The layout tool writes a newer database than the open one reads, so the
# layout comes from the DEF.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $def

# The port budgets need the clock arrivals, so the parasitics are read before
# the constraints, and again after them, because a load that the constraints
# set is timed wrongly until then.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# =============================================================================
# Endpoints
# =============================================================================

set_cmd_units -time ps -distance um

# Flip-flop D and SI pins and every macro input that a check ends on
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set rows {}
set untimed 0
foreach pin [all_registers -data_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && [[$iterm getMTerm] getName] ni {D SI}} {
        continue
    }
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        incr untimed
        puts "untimed: [get_full_name $pin]"
        continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "[get_full_name $pin] has no pin shape"
    }
    lappend rows [format "%s\t%.3f\t%.3f\t%.2f" [get_full_name $pin] \
        [expr {double($x) / $units}] [expr {double($y) / $units}] $slack]
}
if {![llength $rows]} {
    error "no timed register endpoint at $corner"
}

set file [open $out.tmp w]
puts $file "# $check slack in ps at $corner, pin places in um"
puts $file "endpoint\tx_um\ty_um\t${check}_ps"
foreach row $rows {
    puts $file $row
}
puts $file "end\t[llength $rows]"
close $file
file rename -force $out.tmp $out
puts "spare slack: [llength $rows] timed endpoints at $corner, $untimed untimed"
