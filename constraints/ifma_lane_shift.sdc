# Lane tile, scan shift mode at 100 MHz with the tester's port budgets
set clock_period 10000
set input_budget 3000
set output_budget 3000
set scan_budget 3000
set scan_output_budget 3000

# The tester holds scan_en at 1 through the shift. It is left free here, so that its own paths
# to every scan flop and clock gate are timed against the tester's 3,000 ps, and the clock
# passes the clock gates, which OpenSTA stops when their test enable is held at 1: every
# register, gated or not, is timed in this mode.

source constraints/ifma_lane.sdc
