yosys -import
source flow/settings.tcl
file mkdir $report_dir

# A quick mapping with the hierarchy kept, for the cell count of each unit only. The
# netlist of the flow comes from synth.tcl.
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

read_slang -D SYNTHESIS --keep-hierarchy --top $design {*}$rtl_files
hierarchy -check -top $design
chformal -remove
delete t:\$print
synth -top $design -noabc -run :fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -noabc -run fine:check \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
dfflibmap -liberty [lindex $lvt_libs 4] {*}$dont_use_args
abc {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Flattening names every cell after the instance path, so the first part of the name is the unit.
flatten
set counts {}
foreach cell [split [string trim [tee -q -s result.string select -list $design/c:*]] \n] {
  set name [string range $cell [string length $design/] end]
  regsub {^\$flatten\\} $name {} name
  set unit "(top)"
  regexp {^\\?([^$.][^.]*)\.} $name -> unit
  dict incr counts $unit
}
set total 0
set out [open $report_dir/synth_units.txt w]
puts $out [format "%-32s %8s" instance cells]
foreach unit [lsort [dict keys $counts]] {
  puts $out [format "%-32s %8d" $unit [dict get $counts $unit]]
  incr total [dict get $counts $unit]
}
puts $out [format "%-32s %8d" total $total]
close $out
