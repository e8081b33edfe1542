# Mullingar-IFMA top, scan shift mode (ps, fF)
# The tester holds scan_en at 1 through the shift. It is left free here, so that its own paths
# from the port to every scan flop, clock gate and scan_out gate are timed against the tester's
# 3,000 ps like the other inputs, and the clock passes the clock gates, which OpenSTA stops
# when their test enable is held at 1: every register, gated or not, is timed in this mode.

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock pin alignment
# Same 30 ps window between the two domains as in functional mode
set_clock_uncertainty -setup 55 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 55 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 38 -from [get_clocks axi_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# Tester ports on clk
set core_in [get_ports {rst_n scan_en op_valid op_high op_forward op_mask[*] op_tag[*]
  op_multiplicand[*] op_multiplier[*] op_accumulator[*]}]
set core_out [get_ports {op_ready result_valid result_tag[*] result_data[*]}]
for {set chain 0} {$chain < 47} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 3000 $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max 3000 $core_out
set_output_delay {*}$core_clock -min 0 $core_out

# Tester ports on axi_clk
set axi_in [get_ports {axi_rst_n axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
  axi_bready axi_arvalid axi_araddr[*] axi_rready scan_in[47]}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
  axi_rdata[*] axi_rresp[*] scan_out[47]}]
set_input_delay {*}$axi_clock -max 3000 $axi_in
set_input_delay {*}$axi_clock -min 0 $axi_in
set_output_delay {*}$axi_clock -max 3000 $axi_out
set_output_delay {*}$axi_clock -min 0 $axi_out
