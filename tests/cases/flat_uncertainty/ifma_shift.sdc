# The project's shift constraints with a setup uncertainty that no path can meet
source constraints/ifma_shift.sdc
set_clock_uncertainty -setup 20000 [all_clocks]
