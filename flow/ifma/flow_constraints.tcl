# Flow constraints beside the top's SDC
# scan_en holds still in both modes, so its paths at the core clock are not real, nor are
# those to the scan outputs that it gates: the flow drops their setup and keeps their hold.
# The fanout cap makes repair build trees for it and for the wide mux selects.
set_false_path -setup -from [get_ports scan_en]
set_false_path -setup -to [get_ports scan_out*]
set_max_fanout $max_fanout [current_design]
