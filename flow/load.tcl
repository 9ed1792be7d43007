source flow/settings.tcl
set_thread_count $thread_count

# {lefs libs} of the design's macros, from the list that setup wrote
proc macro_views {} {
  global macro_list_file design_macros
  set lefs {}
  set libs {}
  set handle [open $macro_list_file]
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] in $design_macros} {
      lappend lefs [lindex $line 1]
      lappend libs [lindex $line 2]
    }
  }
  close $handle
  if {[llength $libs] != [llength $design_macros]} { error "macro list lacks one of $design_macros" }
  return [list $lefs $libs]
}

proc read_libraries {{with_lefs 0}} {
  global tech_lef cell_lefs lvt_libs slvt_libs rvt_seq_lib rvt_buffer_lib platform_dir
  source $platform_dir/liberty_suppressions.tcl
  lassign [macro_views] macro_lefs macro_libs
  if {$with_lefs} {
    foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
  }
  foreach lib [concat $lvt_libs $slvt_libs [list $rvt_seq_lib $rvt_buffer_lib] $macro_libs] {
    read_liberty $lib
  }
}

# Every warning while the constraints are read is an error, so a name that matches nothing stops the flow.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} { error "reading $sdc: $message" }
  set warnings [regexp -all -inline -line {^\[WARNING [^\]]+\].*$} $log]
  if {[llength $warnings]} { error "reading $sdc: [join $warnings \n]" }
}

# RVT cells come in only as the RTL's clock gate and the SDC's port driver, never from repair.
proc restrict_cells {} {
  set_dont_use [get_lib_cells */*_ASAP7_75t_R]
  foreach pattern [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFASRHQN* DFFL* DHL* DLL*} \
      $::pin_access_dont_use] {
    set_dont_use [get_lib_cells */$pattern]
  }
}

proc load_database {stage} {
  global build_dir
  read_libraries
  read_db $build_dir/$stage.odb
}

proc set_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}
