# Mullingar-IFMA top, functional timing (ps, fF)

# Clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name axi_clk -period 1666 [get_ports axi_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock pin alignment
# The outside divider may put an axi_clk edge up to 30 ps either side of its clk edge. The
# AXI master runs on that same divided clock, so the window counts only between the two
# domains and is added to their uncertainty. As source latency on axi_clk it also hit the
# AXI ports, where no reconvergence credit comes back (60 ps of false hold miss).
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

# Operands from the register file read
set operands [get_ports {op_multiplicand[*] op_multiplier[*] op_accumulator[*]}]
set_input_delay {*}$core_clock -max 375 $operands
set_input_delay {*}$core_clock -min 0 $operands

# Results to writeback and bypass
set results [get_ports {result_valid result_tag[*] result_data[*]}]
set_output_delay {*}$core_clock -max 420 $results
set_output_delay {*}$core_clock -min 0 $results

# Handshake with the scheduler
set handshake_in [get_ports {op_valid op_high op_forward op_mask[*] op_tag[*]}]
set_input_delay {*}$core_clock -max 450 $handshake_in
set_input_delay {*}$core_clock -min 0 $handshake_in
set_output_delay {*}$core_clock -max 450 [get_ports op_ready]
set_output_delay {*}$core_clock -min 0 [get_ports op_ready]

# Core reset and scan enable
set core_control [get_ports {rst_n scan_en}]
set_input_delay {*}$core_clock -max 450 $core_control
set_input_delay {*}$core_clock -min 0 $core_control

# Scan chains on clk
set scan_in_core {}
set scan_out_core {}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend scan_in_core "scan_in\[$chain\]"
  lappend scan_out_core "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 450 [get_ports $scan_in_core]
set_input_delay {*}$core_clock -min 0 [get_ports $scan_in_core]
set_output_delay {*}$core_clock -max 450 [get_ports $scan_out_core]
set_output_delay {*}$core_clock -min 0 [get_ports $scan_out_core]

# Scan chain on axi_clk
set_input_delay {*}$axi_clock -max 450 [get_ports {scan_in[47]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$axi_clock -max 450 [get_ports {scan_out[47]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[47]}]

# AXI4-Lite slave and its reset
set axi_in [get_ports {axi_rst_n axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
  axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
  axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_clock -max 667 $axi_in
set_input_delay {*}$axi_clock -min 0 $axi_in
set_output_delay {*}$axi_clock -max 667 $axi_out
set_output_delay {*}$axi_clock -min 0 $axi_out
