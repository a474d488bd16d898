# Decode slice constraints, modes func and shift (times in ps, loads in fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "wdu_slice.sdc: unknown mode $mode"
}

# Lookups that match nothing stop the session
proc slice_ports {pattern} {
  set found [get_ports -quiet $pattern]
  if {[llength $found] == 0} {
    error "wdu_slice.sdc: no port matches $pattern"
  }
  return $found
}

proc slice_lib_cells {pattern} {
  set found [get_lib_cells -quiet $pattern]
  if {[llength $found] == 0} {
    error "wdu_slice.sdc: no library cell matches $pattern"
  }
  return $found
}

# core_clk
set period [dict get {func 1000 shift 10000} $mode]
set setup_uncertainty 30
set hold_uncertainty 10
create_clock -name core_clk -period $period [slice_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their delays get 10% each way
# instead of 5%.
set_timing_derate -early 0.90 -cell_delay [slice_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [slice_lib_cells */fakeram*]

# Test mode
if {$mode eq "shift"} {
  # Scan shift holds the scan enable high, so every flop takes its SI input.
  set_case_analysis 1 [slice_ports scan_en]
  # Shift runs with test_mode high, which holds the clock gates open.
  set_case_analysis 1 [slice_ports test_mode]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Chain hop, 250 ps on each side of the pin at SS and 30 ps pin to register
# at FF, against the mean clock arrival
set hop_budget 250
set hop_input_min 30
set hop_output_min 25
set hop_max [expr {$period - $setup_uncertainty - $hop_budget}]
set chain_inputs [slice_ports chain_in_*]
set chain_outputs [slice_ports chain_out_*]
set_input_delay {*}$outside -max $hop_max $chain_inputs
set_input_delay {*}$outside -min [expr {$hold_uncertainty - $hop_input_min}] $chain_inputs
set_output_delay {*}$outside -max $hop_max $chain_outputs
set_output_delay {*}$outside -min [expr {$hold_uncertainty - $hop_output_min}] $chain_outputs

# Test ports
# The enables switch only between shift and capture, but they are timed as
# ordinary inputs in func mode so that every SE and SI path is repaired.
set enables [concat [slice_ports scan_en] [slice_ports test_mode]]
set_input_delay {*}$outside -max 500 $enables
set_input_delay {*}$outside -min 0 $enables

set scan_inputs [slice_ports scan_in*]
set scan_outputs [slice_ports scan_out*]
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 2000 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 2000 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
} else {
  # Scan data leaves a slice through a lockup latch that opens half a cycle
  # after the edge, so it reaches the next slice up to 600 ps after the mean
  # edge; the output side keeps 250 ps for the wire and the neighbour's skew.
  set_input_delay {*}$outside -max 600 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 250 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
}
