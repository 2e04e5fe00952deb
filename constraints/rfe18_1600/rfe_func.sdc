# =============================================================================
# rfe18_1600/rfe_func.sdc : functional-mode timing constraints of rfe18_1600
# =============================================================================

# The speed grade of rfe18 at 1.6 GHz (release 2.2). Everything but the core
# period and the formatter outputs' budget is as in constraints/rfe_func.sdc,
# which keeps 666.7 ps so that releases 1.x to 2.1 rebuild from it unchanged.

# =============================================================================
# Clocks
# =============================================================================

set core_period 625.0
set ring_period 5000.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# Mode
# Shift is off in functional operation, so the scan multiplexers select D.
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Derates and port electrical
# =============================================================================

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# =============================================================================
# clk_core: AFE, west edge
# =============================================================================

set afe_inputs  [get_ports {afe_adc_a[*] afe_adc_b[*]}]
set afe_outputs [get_ports {afe_gain_a[*] afe_gain_b[*] afe_offset_a[*] afe_offset_b[*]}]

set_input_delay  {*}$core_clock -max [expr {0.65 * $core_period}] $afe_inputs
set_input_delay  {*}$core_clock -min 0.0                          $afe_inputs
set_output_delay {*}$core_clock -max [expr {0.65 * $core_period}] $afe_outputs
set_output_delay {*}$core_clock -min 0.0                          $afe_outputs

# =============================================================================
# clk_core: detector, east edge
# =============================================================================

set det_outputs [get_ports {det_data[*] det_valid}]

set_output_delay {*}$core_clock -max [expr {0.45 * $core_period}] $det_outputs
set_output_delay {*}$core_clock -min 0.0                          $det_outputs

# =============================================================================
# clk_core: formatter, north edge
# =============================================================================

set fmt_inputs  [get_ports {fmt_servo_gate fmt_read_gate fmt_band[*]}]
set fmt_outputs [get_ports {fmt_pes[*] fmt_track_id[*] fmt_servo_valid fmt_sam_found}]

set_input_delay  {*}$core_clock -max [expr {0.50 * $core_period}] $fmt_inputs
set_input_delay  {*}$core_clock -min 0.0                          $fmt_inputs
# PES and track ID have 40% of the period outside the block (250 ps).
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $fmt_outputs
set_output_delay {*}$core_clock -min 0.0                          $fmt_outputs

# =============================================================================
# clk_ring: register ring, south edge
# =============================================================================

set ring_inputs  [get_ports {ring_in_valid ring_in_header ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_header ring_out_data[*]}]

set_input_delay  {*}$ring_clock -max 2500.0 $ring_inputs
set_input_delay  {*}$ring_clock -min 0.0    $ring_inputs
set_output_delay {*}$ring_clock -max 2500.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0    $ring_outputs

# =============================================================================
# Scan ports, south edge
# =============================================================================

# The chain ends keep half a period in functional mode, so every port is timed.
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_clock -max [expr {0.50 * $core_period}] $scan_core_inputs
set_input_delay  {*}$core_clock -min 0.0                          $scan_core_inputs
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] $scan_core_outputs
set_output_delay {*}$core_clock -min 0.0                          $scan_core_outputs

set_input_delay  {*}$ring_clock -max [expr {0.50 * $ring_period}] [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_clock -min 0.0                          [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max [expr {0.50 * $ring_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0.0                          [get_ports {scan_out[15]}]

# =============================================================================
# Asynchronous inputs and clock crossings
# =============================================================================

set max_crossing 600.0

# rst_core_n and rst_ring_n are asynchronous and enter two-stage synchronizers,
# so only their delay to the first stage is bounded.
set_max_delay $max_crossing -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# The reset synchronizers absorb any arrival, so no hold check applies.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Ring to core: the handshake request enters a synchronizer, and the command,
# address and data are held stable while it is raised, so the delay is bounded.
set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Core to ring: the acknowledge and the core-reset flag enter synchronizers,
# and the read data is held stable until the acknowledge falls.
set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Likewise in the other direction.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
