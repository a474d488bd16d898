# Repair on global-route parasitics: setup and hold, then slew, then both again
# The stock stage repairs slew before timing and not after. On the third pass
# hold repair put HB4xp67 cells at the start of the activation inputs' long
# wires into the column (hold4580 drove 18.9 fF with 0.44 ns of slew at SS),
# which left 18 pins over the slew limit and four activation inputs 30 ps
# short of setup at SS. Slew is repaired once more after the first round,
# then setup and hold again on what that changed.
if {[info commands ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::stock_repair_timing_helper {*}$args
    repair_design_helper
    ::stock_repair_timing_helper -setup {*}$args
    ::stock_repair_timing_helper -hold {*}$args
  }
}
