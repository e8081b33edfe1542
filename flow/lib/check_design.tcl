# Design checks that CI runs on a placed level
source flow/lib/design.tcl
source flow/lib/checks.tcl
load_design $::env(DATABASE)

set failed 0
incr failed [report_faults constrained [check_constrained]]
incr failed [report_faults macros [check_macros]]
incr failed [report_faults supply [check_supply_pins]]
if {$failed} {
  utl::error FLW 5 "$failed design check faults in $::env(DATABASE)."
}
