# =============================================================================
# synth_eco.tcl : gatesyn synthesis of the patched rfe RTL
# =============================================================================

set platform $env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

# =============================================================================
# Libraries
# =============================================================================

# The first library sets the time unit (ps); the macros' views come last.
foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
foreach macro $env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef

# As for release 1.0, with one change: the ring side's core-reset flag of
# release 1.1 is reset asynchronously, so DFFASRHQN is allowed. It is the
# only register with an asynchronous reset.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL*}

# =============================================================================
# Design
# =============================================================================

set_thread_count $env(SYNTH_THREADS)

# Registers keep their names and count, so sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top rfe -parameter EQ_TAPS=$env(EQ_TAPS) {*}$env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# =============================================================================
# Synthesis
# =============================================================================

# SLVT is held to about a sixth of the cells by its leakage price; the
# specification allows 35%.
set_layout_estimate -figures {leak_price 0.3}

synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)

report_results
report_cell_usage
write_netlist $env(SYNTH_NETLIST)
