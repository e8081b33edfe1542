# Lane tile settings, by stage

# Design
set design ifma_lane
set rtl_files {rtl/ifma_lane.v rtl/ifma_clock_gate.v rtl/ifma_booth_encoder.v rtl/ifma_partial_products.v
  rtl/ifma_compressor_level.v rtl/ifma_csa_row.v rtl/ifma_half_select.v rtl/ifma_carry_network.v
  rtl/ifma_forward_buffer.v rtl/ifma_merge.v rtl/ifma_adder.v}
set include_dirs {rtl}
set sdc_file constraints/ifma_lane.sdc
set threads 6

# Synthesis
# LVT comes first, so flops, ties and repair buffers are LVT. RVT stays loaded
# for the port driver that the constraints name.
set flavours {LVT RVT}
set synthesis_clock_period 833
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASR*}

# Floorplan
# Synthesis gives 2644 um2, the scan swap adds 2977 x 0.073 = 217 um2 and the
# taps 30 um2, so 2891 um2 is placed at global placement. At 52% that needs
# 5559 um2 beside the 100 um2 keep-out, so the core is 1396 sites by 278 rows
# (75.384 x 75.060 um) inside a margin of four rows.
set die_area {0 0 77.544 77.22}
set core_area {1.08 1.08 76.464 76.14}
set utilization_target 52
set utilization_tolerance 1

# Pins, west to east along the north edge
set west_pins {issue_multiplicand issue_multiplier issue_valid issue_enable issue_mask issue_high
  issue_from_entry issue_acc_zero issue_entry scan_en scan_in scan_out}
set clock_port clk
set east_pins {issue_accumulator result_data}
set pin_edge north
set pin_layer M5
set pin_size {0.024 0.192}
set pin_margin 2.0

# Keep-out, centred at fractions of the width from the west side and of the
# depth from the pin edge
set keep_out_size 10.0
set keep_out_centre {0.30 0.65}
set keep_out_layers {M1 M2 M3 M4}

# Power grid straps, width and pitch
set strap(M5) {0.12 5.4}
set strap(M6) {0.288 5.4}

# Tap cells
set tap_distance 25

# Placement
set place_density 0.66
set cell_padding 1
set setup_margin 0

# Register groups highlighted in the placement picture, from the pin edge inwards
set picture_groups {input_* array_* tree_* half_* u_forward_buffer.* merge_* result_*}

# Spare groups, four rows of four
# The pin-edge band holds the port registers, the merge and the forwarding loop's selects:
# nine tenths of the merge's propagate registers and of the write selects lie within 18.5 um
# of the pin edge at global placement (lane-13).
set spare_rows 4
set spare_columns 4
set spare_band_depth 20.0

# Scan
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains 4

# Clock tree and repair
# Hold inside the tile reads 4 to 6 ps worse in flat timing than in the tile
# alone, so hold is repaired with a margin beyond that.
set hold_margin 10

# Routing
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M6
