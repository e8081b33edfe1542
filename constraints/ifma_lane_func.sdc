# Lane tile, functional mode

# Scan enable held low by the top in functional operation
set_case_analysis 0 [get_ports scan_en]

source constraints/ifma_lane.sdc
