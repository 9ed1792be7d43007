source flow/settings.tcl
file mkdir $build_dir $report_dir $lib_build_dir

# MACRO LIST
set lines {}
foreach lef [lsort [glob $lef_dir/fakeram*.lef]] {
  set name [file rootname [file tail $lef]]
  if {$name in $withdrawn_macros} {
    puts "setup: $name withdrawn by the memory release"
    continue
  }
  set lib $lib_dir/$name.lib
  if {![file exists $lib]} { error "setup: no Liberty for $name" }
  lappend lines "$name $lef $lib"
}
foreach name $design_macros {
  if {[lsearch -index 0 [lmap line $lines {split $line}] $name] < 0} {
    error "setup: $name is not in the platform's macro list"
  }
}
set out [open $macro_list_file w]
puts $out [join $lines \n]
close $out
puts "setup: [llength $lines] macros in $macro_list_file"

# LIBERTY
# Yosys and ABC read plain text, so the SS libraries are unpacked into the build.
foreach vt {LVT SLVT} {
  foreach name [corner_libs $vt] {
    set source $lib_dir/$name
    if {![file exists $source]} { set source $source.gz }
    if {![file exists $source]} { error "setup: $name not found in $lib_dir" }
    if {[file extension $source] eq ".gz"} {
      exec gzip -dc $source > $lib_build_dir/$name
    } else {
      file copy -force $source $lib_build_dir/$name
    }
  }
}
file copy -force $lib_dir/[file tail $rvt_seq_lib] $rvt_seq_lib
exec gzip -dc $lib_dir/[file tail $rvt_buffer_lib].gz > $rvt_buffer_lib
