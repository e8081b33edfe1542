# Yosys synthesis of the top around black-box tiles: yosys -c flow/ifma/synth.tcl
yosys -import

set build_dir build/ifma
source flow/ifma/setup.tcl
source flow/lib/libraries.tcl
file mkdir $build_dir/reports

# Kit cells as black boxes
foreach lib $liberty_files(slow) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL, with the tile as a black box of its ports
set include_args {}
foreach dir $include_dirs {
  lappend include_args -I $dir
}
read_verilog -lib {*}$include_args $tile_rtl
read_slang --std 1364-2005 --top $design --keep-hierarchy {*}$include_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Spine slices
# The reader gives every instance a module of its own, named after its path, so the
# slices are found by instance name and kept whole; the clock gate wrappers dissolve.
foreach instance $kept_instances {
  setattr -mod -set keep_hierarchy 1 "*\$$design.$instance"
}

# Generic synthesis
synth -flatten -top $design -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
setattr -set keep 1 t:ICG*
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

# Logic
set liberty_args {}
foreach lib $liberty_files(slow) {
  lappend liberty_args -liberty $lib
}
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2$cell_suffix"
puts $constraint "set_load 3.9"
close $constraint
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $clock_period \
  -constr $constraint_file {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Ties and port feedthroughs
hilomap -singleton -hicell TIEHIx1$cell_suffix H -locell TIELOx1$cell_suffix L
insbuf -buf BUFx2$cell_suffix A Y

# Reports
tee -o $build_dir/reports/synth_check.txt check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
