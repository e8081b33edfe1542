# Lane tile, scan shift mode at 100 MHz with the tester's port budgets
set clock_period 10000
set input_budget 3000
set output_budget 3000
set scan_budget 3000
set scan_output_budget 3000

# Scan enable held high by the tester through the whole shift
set_case_analysis 1 [get_ports scan_en]

source constraints/ifma_lane.sdc
