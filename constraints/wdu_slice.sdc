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

# Test controls
# Mission mode holds both test controls low and shift mode holds test_mode
# high, as the top does. Nothing in the slice reads test_mode. The layout
# flow and the slice's timing views leave scan_en free instead, so that hold
# repair also sees the scan paths and the views keep their arcs.
if {$mode eq "shift"} {
  set_case_analysis 1 [slice_ports test_mode]
} elseif {![info exists ::env(KERICHO_FLOW)]} {
  set_case_analysis 0 [slice_ports scan_en]
  set_case_analysis 0 [slice_ports test_mode]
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
# Shift mode times the scan enable on the shift clock. The top takes it up
# to 0.3 ns after its mean edge, and its scan-enable tree reaches the slices
# within 1.5 ns at SS, so a slice gets 2 ns. The top's port buffer and tree
# take at least about 0.2 ns at FF, so the minimum is 0.1 ns. In the flow
# the enable gets the whole cycle for setup, because it switches only
# between shift and capture.
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 2000 [slice_ports scan_en]
  set_input_delay {*}$outside -min 100 [slice_ports scan_en]
} elseif {[info exists ::env(KERICHO_FLOW)]} {
  set_input_delay {*}$outside -max 0 [slice_ports scan_en]
  set_input_delay {*}$outside -min 100 [slice_ports scan_en]
  set_input_delay {*}$outside -max 0 [slice_ports test_mode]
  set_input_delay {*}$outside -min 0 [slice_ports test_mode]
}

# Scan data in shift mode leaves a slice through a lockup latch that opens
# at the falling edge, 5 ns, and reached the next slice 173 ps later at SS.
# With 120 ps of wire and 60 ps of skew for the 3-to-4 turn, scan inputs get
# 5.5 ns, and scan outputs must leave by 5.32 ns. Slice 0 takes its scan
# inputs from the top's ports, which arrive earlier, so the minimum stays 0.
set scan_inputs [slice_ports scan_in*]
set scan_outputs [slice_ports scan_out*]
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 5500 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 4680 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
} else {
  # Mission mode blocks the scan inputs at the held enable. In the flow the
  # latch opens half a cycle after the edge, so scan data reaches the next
  # slice up to 600 ps after the mean edge, and the output side keeps 250 ps
  # for the wire and the neighbour's skew.
  set_input_delay {*}$outside -max 600 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 250 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
}
