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
# Both corners are loaded, as the chip times them, so that each clock's reference register is the one
# nearest the mean arrival at both. The SDC is written with that pin resolved, so that it stands
# without the sign-off procedures.
proc write_mode_sdc {view} {
  global modes view_dir design corners
  load_stage [stage_input 6_final.odb]
  foreach corner $corners {
    set spef $view_dir/${design}_$corner.spef
    if {![file exists $spef]} { error "views: $spef is written by the $corner corner's session first" }
    read_spef -corner $corner $spef
  }
  read_constraints [dict get $modes $view]
  write_sdc -no_timestamp $view_dir/${design}_$view.sdc
}

proc write_corner_views {corner} {
  global view_dir build_dir design rcx_rules func_sdc max_routing_layer
  load_stage [stage_input 6_final.odb] $corner

  # PARASITICS
  # The sign-off extracts the same way. On run R10 its SPEF and this one differed only in the date.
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
  set driverless $build_dir/${design}_func_no_driver.sdc
  set handle [open $driverless w]
  puts $handle [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
  close $handle
  read_constraints $driverless
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
    $view_dir/${design}_$corner.lib

  if {$corner ne "slow"} return

  # NETLISTS
  write_verilog -remove_cells [physical_only_masters] $view_dir/$design.v
  write_verilog -include_pwr_gnd $view_dir/${design}_physical.v

  # ABSTRACT
  # write_abstract_lef pins the supplies on M9 alone and covers every layer, M8 and M9 too. In this
  # session the M8 and M9 straps all become supply pins, and the obstructions are written again over
  # the outline on the signal layers only, so that the chip can land its grid on both layers.
  set block [ord::get_db_block]
  set signal_layers {}
  set grid_layers {}
  set above 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {$above} { lappend grid_layers [$layer getName] } else { lappend signal_layers [$layer getName] }
    if {[$layer getName] eq $max_routing_layer} { set above 1 }
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} { error "views: supply net [$net getName] has [llength $bterms] ports" }
    set bpin [lindex [[lindex $bterms 0] getBPins] 0]
    set pinned {}
    foreach box [$bpin getBoxes] {
      lappend pinned [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set added 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
        set layer [$box getTechLayer]
        if {[$layer getName] ni $grid_layers} continue
        set shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$shape in $pinned} continue
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr added
      }
    }
    puts "views: [$net getName] pin has [llength $pinned] straps from the grid stage and $added added"
  }

  set lef $view_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set handle [open $lef]
  set text [read $handle]
  close $handle
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set obstructions "  OBS\n"
  foreach layer $signal_layers {
    append obstructions "    LAYER $layer ;\n      RECT $outline ;\n"
  }
  append obstructions "  END\n"
  if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text] != 1} {
    error "views: no obstruction section in $lef"
  }
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
}

if {[dict exists $modes $view]} {
  write_mode_sdc $view
} else {
  write_corner_views $view
}
