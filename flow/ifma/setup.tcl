# Top settings, by stage

# Design
set design ifma
set rtl_files {rtl/ifma.v rtl/ifma_issue_control.v rtl/ifma_forward_table.v rtl/ifma_axi_regs.v
  rtl/ifma_spine_column.v rtl/ifma_clock_gate.v}
set include_dirs {rtl}
set sdc_file constraints/ifma.sdc

# Hardened tile
set tile ifma_lane
set tile_rtl rtl/ifma_lane.v
set tile_database build/ifma_lane/3_place.odb
set views_dir build/ifma/views

# Synthesis
# The spine's slices keep their module boundary, so placement can find each by name.
set flavours {LVT RVT}
set clock_period 833
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN*}
set kept_instances {u_column0 u_column1 u_column2 u_column3 u_issue u_forward u_axi}

# Floorplan
# Rows of port buffers along the south, west and north edges, and the spine between the
# tile rows, in rows of 0.27 um.
set strip_rows 22
set spine_rows 93
set channel_limit 10.0
set tile_halo 0.54
set west_end_width 30.0
set tap_distance 25
set scan_enable scan_en

# Power grid
# Straps in the top's own rows are the tile's, width and pitch. The M7 straps divide the
# column pitch, so every tile lands them at the same places.
set strap(M5) {0.12 5.4}
set strap(M6) {0.288 5.4}
set m7_straps_per_column 12
# M8 and M9 spread the bump current over the whole block. With 1.6 um straps every 8 um the
# top dropped 12.7 mV at the tiles' supply pins and 14.4 mV in the south strip. The straps
# are now the layers' widest (2.0 um), and the spacing rule for straps 1 um and wider
# (1.0 um) sets the pitch.
set mesh_width 2.0
set mesh_pitch 6.08
set bump_pitch 50.0
set bump_pad 16.0

# Placement and repair
set threads 4
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# A low target density spreads each column's registers over its whole spine slice.
set place_density 0.38
set cell_padding 1
set max_fanout 24
set setup_margin 0

# Spare groups: six along each spine slice, about 15 um apart, and one every 30 um at most
# over the west strip's registers
set spare_spine_groups 6
set spare_strip_pitch 30.0

# Scan chains of the top's own flops: fifteen on clk and one on axi_clk
set scan_ports {
  clk {32 33 34 35 36 37 38 39 40 41 42 43 44 45 46}
  axi_clk {47}
}

# Clock tree and repair
# Hold inside a tile reads 4 to 6 ps worse in flat timing than through its view, so the
# top repairs hold with a margin beyond that.
set hold_margin 10
