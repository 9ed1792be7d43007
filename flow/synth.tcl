yosys -import
source flow/settings.tcl
file mkdir $report_dir

# LIBRARIES
set macro_libs {}
foreach line [split [read [open $macro_list_file]] \n] {
  if {[lindex $line 0] in $design_macros} { lappend macro_libs [lindex $line 2] }
}
set liberty_args {}
foreach lib $lvt_libs { lappend liberty_args -liberty $lib }
set dont_use_args {}
foreach pattern $dont_use_cells { lappend dont_use_args -dont_use $pattern }
foreach lib [concat $lvt_libs [list $rvt_seq_lib] $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
read_slang -D SYNTHESIS --top $design {*}$rtl_files
hierarchy -check -top $design
chformal -remove
delete t:\$print

# The units synthesise flat. Only the cells that the RTL instantiates stay as instances.
synth -top $design -flatten -noabc -run :fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -noabc -run fine:check \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# REGISTER NAMES
splitnets
yosys rename -wire t:\$_*DFF*

# FLOPS
# DFFHQx4 has no scan twin, so plain flops land on DFFHQN and the reset synchronisers
# on DFFASRHQNx1.
dfflibmap -liberty [lindex $lvt_libs 4] {*}$dont_use_args
opt

# LOGIC
set constraints $build_dir/abc.constr
set out [open $constraints w]
puts $out "set_driving_cell BUFx2_ASAP7_75t_L"
puts $out "set_load 3.898"
close $out
abc -D $clock_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# CHECKS AND REPORTS
tee -o $report_dir/synth_check.txt check -mapped
set stat_args $liberty_args
foreach lib [concat [list $rvt_seq_lib] $macro_libs] { lappend stat_args -liberty $lib }
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
