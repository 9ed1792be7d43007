source flow/load.tcl
source flow/backend.tcl

# Each view is written in a session of its own: VIEW is a corner (Liberty and SPEF) or a mode (SDC).
# With two corners loaded, the fast Liberty took the slow clock-to-output.
set view $::env(VIEW)
set modes [dict create func $func_sdc shift $shift_sdc]
if {$view ni $corners && ![dict exists $modes $view]} {
  error "views: VIEW must be one of $corners [dict keys $modes]"
}
set view_dir $build_dir/views
file mkdir $view_dir
set ::clock_tree_built 1

# CONSTRAINTS OF A MODE
# Written with the reference pins resolved, so that the SDC stands without the sign-off procedures.
proc write_mode_sdc {view} {
  global modes view_dir design
  load_stage [stage_input 6_final.odb] slow
  set spef $view_dir/${design}_slow.spef
  if {![file exists $spef]} { error "views: $spef is written by the slow corner's session first" }
  read_spef -corner slow $spef
  read_constraints [dict get $modes $view]
  write_sdc -no_timestamp $view_dir/${design}_$view.sdc
}

proc write_corner_views {corner} {
  global view_dir design rcx_rules func_sdc
  load_stage [stage_input 6_final.odb] $corner

  # PARASITICS
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $view_dir/${design}_$corner.spef
  read_spef -corner $corner $view_dir/${design}_$corner.spef

  # LIBERTY
  # The ports' driving cell is left out, because write_timing_model counts it into every arc.
  # The functional SDC is otherwise read as sign-off reads it.
  set handle [open $func_sdc]
  set text [read $handle]
  close $handle
  set driverless $view_dir/${design}_func_no_driver.sdc
  set handle [open $driverless w]
  puts $handle [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
  close $handle
  read_constraints $driverless
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
    $view_dir/${design}_$corner.lib

  # ABSTRACT AND NETLIST
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog -remove_cells [physical_only_masters] $view_dir/$design.v
  }
}

if {[dict exists $modes $view]} {
  write_mode_sdc $view
} else {
  write_corner_views $view
}
