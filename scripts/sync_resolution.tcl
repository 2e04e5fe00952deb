# =============================================================================
# sync_resolution.tcl : resolution time of each two-stage synchronizer
# =============================================================================

set def_file $::env(DEF_FILE)
set spef     $::env(SPEF_FILE)
set sdc_file $::env(SDC_FILE)
set copies   $::env(LIBERTY_COPIES)
set out_file $::env(OUT_FILE)
set min_ps   $::env(SYNC_MIN_PS)
set bounded  $::env(SYNC_CLOCK)

foreach file [list $def_file $spef $sdc_file] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

set platform /opt/orfs/flow/platforms/asap7
set lib_dir  $platform/lib/NLDM

# Sign-off's own copies of the sequential views, where it wrote one
proc liberty_file {path} {
    if {![file exists $path]} {
        set path $path.gz
    }
    set copy $::copies$path
    if {[file exists $copy]} {
        return $copy
    }
    return $path
}

foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        read_liberty [liberty_file $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib]
    }
}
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
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
read_spef $spef

# Clock of each register
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        set register_clock([get_full_name $cell]) [get_name $clock]
    }
}

# Setup slack at SS from every first stage to the second stage of its own
# synchronizer, the only register that it drives
set out [open $out_file.tmp w]
set found 0
set failed 0
set firsts {}
foreach cell [get_cells -hierarchical *first_stage*] {
    lappend firsts [get_full_name $cell]
}
foreach first [lsort $firsts] {
    set prefix [string range $first 0 [expr {[string first first_stage $first] - 1}]]
    set seconds [get_cells -quiet ${prefix}q*]
    if {![llength $seconds]} {
        close $out
        error "no second stage for $first"
    }
    set pins {}
    foreach second $seconds {
        lappend pins [get_pins [get_full_name $second]/D]
    }
    set paths [find_timing_paths -from [get_cells $first] -to $pins -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        close $out
        error "no timed path from $first to its second stage"
    }
    set path [lindex $paths 0]
    set slack [expr {[$path slack] * 1e12}]
    set end [get_full_name [$path pin]]
    set verdict "PASS"
    set clock $register_clock($first)
    if {$clock eq $bounded && $slack < $min_ps} {
        set verdict "FAIL"
        incr failed
    }
    puts $out [format "%s\t%s\t%s\t%.1f" $first $end $clock $slack]
    puts [format "%s sync  %-52s %-8s %7.1f ps" $verdict $first $clock $slack]
    incr found
}
if {!$found} {
    close $out
    error "no synchronizer found"
}
puts $out "end"
close $out
file rename -force $out_file.tmp $out_file
if {$failed} {
    error "$failed $bounded synchronizers under $min_ps ps of resolution time"
}
