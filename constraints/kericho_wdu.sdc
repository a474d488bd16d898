# Kericho-WDU top level constraints (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "kericho_wdu.sdc: unknown mode $mode"
}

# Clocks
set core_period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays carry a wider margin.
set typical_only [get_lib_cells -quiet */fakeram*]
if {[llength $typical_only]} {
  set_timing_derate -cell_delay -early 0.90 $typical_only
  set_timing_derate -cell_delay -late 1.10 $typical_only
}

# Test controls
if {$mode eq "shift"} {
  # Shift holds the test mode high for the whole load and unload, which
  # bypasses the reset synchronizers. The scan enable is timed below.
  set_case_analysis 1 [get_ports test_mode]
} elseif {![info exists ::env(KERICHO_FLOW)] && ![info exists ::env(KERICHO_VIEWS)]} {
  # Mission mode holds the scan enable, the test mode and the scan inputs low.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_in*]
}

# Boundary electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# The layout flow and the hand-off timing views leave the test controls
# free, so that repair also fixes hold on the scan paths and the views carry
# their checks. They switch only between shift and capture, so each gets the
# whole cycle from the mean edge.
set test_free [expr {[info exists ::env(KERICHO_FLOW)] || [info exists ::env(KERICHO_VIEWS)]}]
if {$mode eq "func" && $test_free} {
  set core_test [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
  set_input_delay {*}$core -max 0 $core_test
  set_input_delay {*}$core -min 0 $core_test
  set_input_delay {*}$ring -max 0 [get_ports {scan_in[4]}]
  set_input_delay {*}$ring -min 0 [get_ports {scan_in[4]}]
}
if {$mode eq "func" && [info exists ::env(KERICHO_FLOW)]} {
  # The flow runs at the mission period, while the scan enable's setup is
  # timed in shift mode on the shift clock. Its hold stays in the flow.
  set_false_path -setup -from [get_ports scan_en]
  # Both signed-off modes hold test_mode constant, so its own paths are
  # timed in neither.
  set_false_path -from [get_ports test_mode]
}

# Weight ingress, activations and results
set weight_in [get_ports {wgt_in_valid wgt_in_data* wgt_in_kind* wgt_in_slice* wgt_in_addr* wgt_in_bank}]
set_input_delay {*}$core -max 450 $weight_in
set_input_delay {*}$core -min 0 $weight_in
set_output_delay {*}$core -max 450 [get_ports wgt_in_ready]
set_output_delay {*}$core -min 0 [get_ports wgt_in_ready]

set activation_in [get_ports {act_in_valid act_in_data* act_in_last}]
set_input_delay {*}$core -max 400 $activation_in
set_input_delay {*}$core -min 0 $activation_in
set_output_delay {*}$core -max 400 [get_ports act_in_ready]
set_output_delay {*}$core -min 0 [get_ports act_in_ready]

set result_out [get_ports {res_out_valid res_out_data*}]
set_output_delay {*}$core -max 400 $result_out
set_output_delay {*}$core -min 0 $result_out
set_input_delay {*}$core -max 400 [get_ports res_out_ready]
set_input_delay {*}$core -min 0 [get_ports res_out_ready]

# Register ring
set ring_in [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set_input_delay {*}$ring -max 5000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan chains 0 to 3 on core_clk, chain 4 on ring_clk
# In mission mode the core scan outputs carry the last top register of each
# chain, and scan_out[4] the ring chain's lockup latch. Nothing reads them,
# so they keep the slices' 250 ps.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set scan_out_max [expr {$mode eq "shift" ? 2000 : 250}]
if {$mode eq "shift"} {
  # The scan enable settles within 0.3 ns of the mean edge. The ring
  # domain's scan flops get it by a branch of their own from the port
  # buffer, about 0.1 ns, which keeps those paths within the crossings'
  # bound of one core period from the clock's source edge.
  set_input_delay {*}$core -max 300 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  set_input_delay {*}$core -max 2000 $core_scan_in
  set_input_delay {*}$core -min 0 $core_scan_in
  set_input_delay {*}$ring -max 2000 [get_ports {scan_in[4]}]
  set_input_delay {*}$ring -min 0 [get_ports {scan_in[4]}]
}
set_output_delay {*}$core -max $scan_out_max $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$ring -max $scan_out_max [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]

# Clock domain crossings
# The ring-to-core handshakes hold their data stable until the synchronized request is seen,
# so only the wire and setup of the first synchronizer stage count. Bound them at one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold between unrelated clocks has no meaning, and the synchronizers resolve any overlap.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Asynchronous resets
# rst_n and ring_rst_n assert without a clock and release through synchronizers, so their paths
# are bounded at one core period rather than timed against an edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Assertion is asynchronous and release is synchronized inside, so there is no hold relation at the port.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
