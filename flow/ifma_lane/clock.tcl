# Lane tile clock tree

# Clock wires
# The tree runs on M4 to M6, mostly on M5 at 19 ohm/um, so its wires are
# estimated on M5 and not at the kit's 51 ohm/um clock default.
set_wire_rc -clock -layer M5

# Tree from the clock pin
# The clock gates sit beside the pin and each drives its own sub-tree, so the
# trunk from the pin is short and the gated branches are balanced by level
# against the few valid flops on the free clock. Clusters stay small enough for
# the 60 ps clock-pin slew at the typical corner.
set clock_buffers [lmap size {4 8 12} {string cat BUFx$size $cell_suffix}]
source flow/lib/spare_clock.tcl
set spare_flops [detach_spare_flops]
clock_tree_synthesis -root_buf BUFx12$cell_suffix -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -balance_levels

# Spare flops on the finished tree
# On the builder's tree eleven of them shared one leaf buffer across the core, with 76 ps of
# clock-pin slew.
set ::clock_tree_built 1
estimate_parasitics -placement
hang_spare_flops $spare_flops
