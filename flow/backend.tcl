# CORNERS
# Clock tree, routing and ECO time SS and FF together. The macros have a typical view only, which
# stands in both corners, and the SDC derates it.
set corners {slow fast}
set corner_process {slow SS fast FF}

# CLOCK TREE AND REPAIR
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
# Hold is repaired with 10 ps in hand. Run R14 reached global route at +5.0 ps at FF with 5 ps, and the
# sign-off on its routed database read -0.07 ps: routing and extraction took 5.1 ps. The ECO stage
# repairs hold again on extracted parasitics, but only on a route that the router left clean.
set hold_margin_ps 10

# GLOBAL ROUTE
# Capacity held back from global routing on each layer. Run R6 routed globally at 0.25 on every layer
# with M2 and M3 half used and M5 to M7 nearly empty; its detailed route then found 62,166
# violations after the first pass, most of them on M2 and M3. M2 and M3 are held back more, so
# that global routing moves wires up to M4 to M7: on R6's clock-tree database the global demand on
# M2 fell from 340,820 to 256,255 and on M3 from 459,515 to 394,513, with no overflow, and the
# first pass reached 30% after 12 min 10 s with 12,564 violations (R6: 15 min 20 s, 14,057).
# Run R12 still had M2 and M3 at 60% of what these leave and M5 to M7 at 24%, 15% and 3%, and
# M2 and M3 still held most of the first pass's markers, so M2 and M3 give up another tenth.
set layer_adjustments {M2 0.6 M3 0.5 M4 0.25 M5 0.15 M6 0.15 M7 0.15}
set groute_wns_floor_ps -50
set groute_hold_floor_ps -10
# Setup repair on global-route parasitics managed about seven moves a minute at 53,000 cells, so it
# takes the worst tenth of the failing endpoints. The tree stage has repaired them all on placement.
set groute_tns_percent 10

# DETAILED ROUTE
# Last pass of a route, counted from 0 (-droute_end_iter). A route that is stopped leaves no database, so
# every route has a fixed pass limit. Without the tree's non-default rules a full pass takes 15 to 25
# minutes at twelve threads (record R17), and the router stops at the first pass that leaves no
# violation, so the ECO's reroute of a few hundred nets gets the same limit as the first route. With one
# pass only, whatever the ECO's reroute left would have gone to the sign-off.
set droute_end_iter 6

# FILL AND EXTRACTION
# Filler follows the implant of its neighbours, so every Vt in the design needs its own.
set fill_cells {}
foreach vt {L SL R} {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${base}_ASAP7_75t_$vt
  }
}
set rcx_rules $platform_dir/rcx_patterns.rules

proc corner_library_files {corner} {
  global lib_dir corner_process rvt_seq_lib rvt_buffer_lib
  set process [dict get $corner_process $corner]
  set names {}
  foreach vt {LVT SLVT} { lappend names {*}[corner_libs $vt] }
  lappend names [file tail $rvt_seq_lib] [file tail $rvt_buffer_lib]
  set files {}
  foreach name $names {
    set path $lib_dir/[string map [list _SS_ _${process}_] $name]
    if {![file exists $path]} { set path $path.gz }
    if {![file exists $path]} { error "no Liberty for $name at $process" }
    lappend files $path
  }
  lappend files {*}[lindex [macro_views] 1]
  return $files
}

# A session with one corner loaded serves the hand-off views.
proc read_corner_libraries {{only {}}} {
  set names [expr {[llength $only] ? $only : $::corners}]
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$names
  foreach corner $names {
    foreach lib [corner_library_files $corner] { read_liberty -corner $corner $lib }
  }
}

proc load_stage {odb {only {}}} {
  read_corner_libraries $only
  read_db $odb
}

# The platform's clock wire (51 ohm/um) is far above the layer that the tree is routed on.
proc apply_rc {} {
  set_rc
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Port budgets count from the registers' mean clock arrival once the tree exists.
proc read_flow_constraints {} {
  set ::clock_tree_built 1
  read_constraints $::flow_sdc
}

proc set_layers {} {
  global min_routing_layer max_routing_layer clock_routing_layers
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_routing_layers -]
}

proc set_layer_adjustments {} {
  dict for {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Supply pins of every instance onto VDD and VSS. global_connect skips instances marked do-not-touch
# (ODB-0383), which keep_tree marks, so in run R14 the 3,099 buffers of the tree had no supply net
# (6,198 pins in the sign-off's grid check). The marks are lifted for the connection and put back.
proc connect_supplies {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept $inst
      $inst setDoNotTouch 0
    }
  }
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  foreach inst $kept { $inst setDoNotTouch 1 }
  set open [open_supply_pins]
  if {$open} { error "connect_supplies: $open supply pins on no net" }
  puts "connect_supplies: every supply pin on its net, [llength $kept] kept instances included"
}

proc open_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
    }
  }
  return $open
}

# The source of a net through buffers, delay cells and inverters: the first other driver's pin, or the
# port, with the number of inversions on the way.
proc net_source {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [list [lsort $ports] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [list [$inst getName]/[[$driver getMTerm] getName] $inversions]
    }
    if {[string match INV* $master]} { incr inversions }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { set input $iterm }
    }
    set net [$input getNet]
    if {$net eq "NULL"} { return [list unconnected $inversions] }
  }
}

# The source of every signal input of every cell that is not a buffer or inverter, scan inputs (SI)
# left out, and of every output port but the scan outputs. Stitching the scan chains may change only
# what is left out.
proc functional_sources {} {
  set sources [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      dict set sources [$inst getName]/[[$iterm getMTerm] getName] [net_source $net]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
    dict set sources [$bterm getName] [net_source [$bterm getNet]]
  }
  return $sources
}

proc check_functional_sources {before what} {
  set after [functional_sources]
  set changed {}
  dict for {pin source} $before {
    if {![dict exists $after $pin]} { lappend changed "$pin (gone)"; continue }
    if {[dict get $after $pin] ne $source} { lappend changed "$pin: [lindex $source 0] became [lindex [dict get $after $pin] 0]" }
  }
  if {[llength $changed]} {
    error "$what: [llength $changed] functional inputs changed their source: [join [lrange $changed 0 4] {; }]"
  }
  puts "$what: the sources of [dict size $before] functional inputs are unchanged"
}

# Repairs leave the tree's buffers and clock gates as the tree built them. In trial T4, setup repair at
# global route swapped seven buffers above the clock gates to SLVT, which moved the gates' clock 35 ps
# earlier and made their enables the worst endpoints.
proc keep_tree {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
        incr count
      }
    }
  }
  puts "keep_tree: $count clock drivers kept from repair"
}

proc stage_input {default} {
  if {[info exists ::env(STAGE_INPUT)]} { return $::env(STAGE_INPUT) }
  return $::build_dir/$default
}

# Hold repair may use the platform's delay cells, which the xp rule of restrict_cells bars
# elsewhere. Each gives three to four times the delay of a BUFx2 in about the same area.
proc repair_hold {buffer_percent} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::hold_margin_ps -max_buffer_percent $buffer_percent -verbose
  set_dont_use $delay_cells
}

# Signal ports whose net has anything but one buffer or delay cell on it. Clock ports are left to the tree.
proc unbuffered_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set master [[[[lindex $iterms 0] getInst] getMaster] getName]
    if {[llength $iterms] == 1 && ([string match BUF* $master] || [string match HB* $master])} continue
    lappend names [$bterm getName]
  }
  return $names
}

# REPORTS
proc time_ps {value} {
  return [format %.1f [expr {$value > 1e29 || $value < -1e29 ? 0.0 : $value}]]
}

proc cell_counts {} {
  set cells 0
  set slvt 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [list $cells $slvt $area]
}

# One line a figure, so that the run table can be filled from it.
proc stage_report {name {extra {}}} {
  global report_dir corners
  set lines {}
  foreach corner $corners {
    if {[sta::find_scene $corner] eq "NULL"} continue
    lappend lines [format "%-24s %s" "setup_wns_ps.$corner" [time_ps [sta::worst_slack -scene $corner -max]]]
    lappend lines [format "%-24s %s" "setup_tns_ps.$corner" [time_ps [sta::total_negative_slack -scene $corner -max]]]
    lappend lines [format "%-24s %s" "hold_wns_ps.$corner" [time_ps [sta::worst_slack -scene $corner -min]]]
    lappend lines [format "%-24s %s" "hold_tns_ps.$corner" [time_ps [sta::total_negative_slack -scene $corner -min]]]
  }
  lassign [cell_counts] cells slvt area
  lappend lines [format "%-24s %d" cells $cells]
  lappend lines [format "%-24s %.1f" slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]
  lappend lines [format "%-24s %.1f" cell_area_um2 $area]
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  lappend lines [format "%-24s %.1f" utilization_pct [expr {100.0 * ($area + $macro_area) / $core_area}]]
  foreach {key value} $extra { lappend lines [format "%-24s %s" $key $value] }

  set handle [open $report_dir/$name.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts "$name:\n[join $lines \n]"

  set paths $report_dir/${name}_paths.txt
  file delete $paths
  foreach {corner delay} {slow max fast min} {
    if {[sta::find_scene $corner] eq "NULL"} continue
    report_checks -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 20 -format end >> $paths
    report_checks -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $paths
  }
  report_clock_skew -digits 1 >> $paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $paths
}

# The router's own table ends in a line of totals, whose last figure is the overflow. An incremental
# route prints no table, but like a full one it stops with an error when it ends congested.
proc routed_overflow {command} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $command} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    write_db $::build_dir/5_2_groute-failed.odb
    error "global route: $message"
  }
  set totals [regexp -all -inline -line {^Total\s.*$} $log]
  if {[llength $totals]} { return [lindex [lindex $totals end] end] }
  if {[string match *-end_incremental* $command]} { return 0 }
  error "global route: no congestion table in its output"
}

# Fill, decap and tap cells stay out of the netlists.
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend names [$master getName] }
    }
  }
  return $names
}

# ASAP7 has one set of extraction rules, so both corners read the same SPEF, each by its own
# read_spef: read once, the fast corner's hold came out a few picoseconds off.
proc extract_and_annotate {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  foreach corner $::corners {
    if {[sta::find_scene $corner] ne "NULL"} { read_spef -corner $corner $spef }
  }
}

proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr count }
  }
  return $count
}

# Each diode that repair adds needs another routing pass.
proc antenna_repair {} {
  set violations [check_antennas]
  if {$violations} {
    repair_antennas -iterations 5 -ratio_margin 10
    check_placement -verbose
  }
  return $violations
}
