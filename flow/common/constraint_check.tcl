# Stop the flow unless check_setup is clean: no unconstrained endpoint,
# unclocked register, combinational loop or clock problem

set report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose > $report
set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  puts $findings
  utl::error FLW 941 "check_setup is not clean, see $report"
}
utl::info FLW 942 "check_setup is clean"
