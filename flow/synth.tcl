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
# The fold stage's sums are mapped first, on their own. With the delay target, ABC's area recovery
# turns their Kogge-Stone carry into a ripple of complex cells (25 in series on run R12's worst path,
# 785 of its 1,204 ps), since its own delay model finds that they fit. The carry and sum logic in the
# input cone of the folded operand, back to the operand registers, is mapped for delay alone; the
# rest of the design keeps the delay target.
select -set fold_d c:combine.fold_operand* %ci1:+\[D\] c:combine.fold_operand* %d
select -set fold_cone @fold_d %ci*:-DFFHQNx1_ASAP7_75t_L:-ICGx1_ASAP7_75t_R t:\$_* %i
select -set fold_carry w:*lcu* w:*alu* %u w:*macc* %u %ci1 @fold_cone %i
set fold_cells [llength [split [string trim [tee -q -s result.string select -list @fold_carry t:\$_* %i]] \n]]
if {$fold_cells < 1000} { error "synth: the fold stage's carry logic has only $fold_cells gates" }
puts "synth: fold stage carry logic, $fold_cells gates"
abc -script [file normalize flow/abc_fold.script] -constr $constraints {*}$liberty_args {*}$dont_use_args @fold_carry
abc -D $clock_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# CLOCK GATES
# The RTL instantiates the RVT clock gate; the netlist takes its LVT twin, the Vt of the flops and of
# the tree's buffers. The gate's setup time is part of every enable path, and those are the worst
# paths at global route (run R15): 70.7 ps on the enable of address_table.entries[32].head_gate in
# R15's final timing at SS. Liberty gives the LVT gate 41 to 54 ps at SS where the RVT one has 55 to
# 68 ps, over the first five input slews of its table (13 to 17 ps less).
chtype -map ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L
select -assert-none t:ICGx1_ASAP7_75t_R
select -assert-min 400 t:ICGx1_ASAP7_75t_L

# CHECKS AND REPORTS
tee -o $report_dir/synth_check.txt check -mapped
set stat_args $liberty_args
foreach lib [concat [list $rvt_seq_lib] $macro_libs] { lappend stat_args -liberty $lib }
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
