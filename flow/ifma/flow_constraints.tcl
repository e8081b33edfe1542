# Flow constraints beside the top's SDC
# scan_en holds still in both modes, so its paths at the core clock are not real and the
# flow drops their setup. The scan outputs stay timed: the tile's timing view has an arc
# from clk to scan_out whatever scan_en is, so sign-off times them in the functional mode.
# The fanout cap makes repair build trees for scan_en and for the wide mux selects.
set_false_path -setup -from [get_ports scan_en]
set_max_fanout $max_fanout [current_design]
