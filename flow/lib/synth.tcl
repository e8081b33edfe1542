# Yosys synthesis of one level: yosys -c flow/lib/synth.tcl, with BLOCK set
yosys -import

set block $::env(BLOCK)
set build_dir build/$block
source flow/$block/setup.tcl
source flow/lib/libraries.tcl
file mkdir $build_dir/reports

# Kit cells as black boxes
foreach lib $liberty_files(slow) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set include_args {}
foreach dir $include_dirs {
  lappend include_args -I $dir
}
read_slang --std 1364-2005 --top $design {*}$include_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Generic synthesis
# Adders stay generic and ABC maps them with the rest, because the kit's full
# adder map is slower at this clock than gates.
synth -flatten -top $design -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
setattr -set keep 1 t:ICG*

# Register names from the RTL
yosys rename -wire
opt -purge

# Flops
# DFFHQx4 has no scan twin, so every register maps to DFFHQN* for the later swap.
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set sequential_lib [lsearch -inline $liberty_files(slow) "*_SEQ_[lindex $flavours 0]_*"]
dfflibmap -liberty $sequential_lib {*}$dont_use_args
opt
setundef -zero

# Logic, mapped for delay at the clock period
set liberty_args {}
foreach lib $liberty_files(slow) {
  lappend liberty_args -liberty $lib
}
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2$cell_suffix"
puts $constraint "set_load 3.9"
close $constraint
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $synthesis_clock_period \
  -constr $constraint_file {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Ties and port feedthroughs
hilomap -singleton -hicell TIEHIx1$cell_suffix H -locell TIELOx1$cell_suffix L
insbuf -buf BUFx2$cell_suffix A Y

# Reports
tee -o $build_dir/reports/synth_check.txt check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args
set summary [open $build_dir/reports/synth_cells.txt w]
foreach {label pattern} {cells t:* flops t:DFF* "clock gates" t:ICG*} {
  set names [string trim [tee -q -s result.string select -list $pattern]]
  puts $summary [format "%-12s %d" $label [llength [split $names \n]]]
}
set statistics [open $build_dir/reports/synth_stat.txt]
regexp {Chip area for module [^:]*: ([0-9.]+)} [read $statistics] -> area
close $statistics
puts $summary [format "%-12s %.1f um2" area $area]
close $summary

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
