# Lane tile constraints, times in ps and loads in fF
# Mode files may set clock_period and the budgets first.

# clk
if {![info exists clock_period]} {
  set clock_period 833
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Issue bus from the spine
# The spine's issue register reaches these pins after its clock-to-output and
# about 30 um of spine wire with a repeater, some 150 ps at SS, so the outside
# gets 250 ps. That leaves 833 - 25 - 250 = 558 ps from the pin to the tile's
# input registers and gate enables.
if {![info exists input_budget]} {
  set input_budget 250
}
set issue_ports [get_ports issue_*]
set_input_delay {*}$outside -max $input_budget $issue_ports
set_input_delay {*}$outside -min 0 $issue_ports

# Result bus to the spine
# The top needs 420 ps beyond its south ports and about 140 ps through the spine
# and the 120 um across the south tile row, so the outside takes 560 ps. That
# leaves 833 - 25 - 560 = 248 ps from the output register's clock to the pin.
if {![info exists output_budget]} {
  set output_budget 560
}
set_output_delay {*}$outside -max $output_budget [get_ports result_data*]
set_output_delay {*}$outside -min 0 [get_ports result_data*]

# Scan
# Scan ports switch only at the shift rate. These budgets keep the shift paths
# in view for repair at the functional clock, and the shift mode replaces them
# with the tester's. The tile's timing view has an arc from clk to scan_out
# whatever scan_en is, so the top times its scan outputs in the functional mode
# against its 450 ps budget. Leaving 150 ps for the top's wire from the tile's
# edge to the north edge, scan_out must leave the tile within 833 - 25 - 600 =
# 208 ps of the mean clock arrival. At 100 ps the end of a chain deep in the
# tile reached its pin 495 ps after the clock pin, and the top missed by 25 ps.
if {![info exists scan_budget]} {
  set scan_budget 100
}
if {![info exists scan_output_budget]} {
  set scan_output_budget 600
}
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
