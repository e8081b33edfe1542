# The project's func constraints with a setup uncertainty that no path can meet
source constraints/ifma_func.sdc
set_clock_uncertainty -setup 20000 [all_clocks]
