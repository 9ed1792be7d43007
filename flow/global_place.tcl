source flow/load.tcl
load_database 3_pdn
read_constraints $flow_sdc
set_rc
restrict_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_routing_layers -]
# CI_PLACEMENT=1 is CI's placement. CI's checks of the placed database are structural (floorplan,
# scan and constraint targets, and the sign-off's early run, which judges no slack), so CI places
# without the timing and routability drives, in its own build folder; every stage of the flow
# places with both.
if {[info exists ::env(CI_PLACEMENT)] && $::env(CI_PLACEMENT) eq "1"} {
  puts "global_place: CI placement, without the timing and routability drives"
  global_placement -density $place_density
} else {
  global_placement -timing_driven -routability_driven -density $place_density
}

# The channel blockages steer global placement only. The detailed placer takes a partial
# blockage for a full one, so they go once the cells have their places.
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }

# SCAN CHAINS
proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [clock_source [$inst findITerm CLK]] }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { return [clock_source $input] }
    }
  }
  return ""
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $scan_clock_chains $clock]} {
    error "scan: [$inst getName] is clocked from '$clock', which has no chains"
  }
  dict lappend domains $clock [list [lindex [center $inst] 0] $inst]
}

# Each domain is cut into vertical strips of equal flop count, one chain a strip, and each
# strip is walked from the south in bands of four rows, alternately west and east.
set band [expr {round(4 * $row_height * $dbu)}]
set chains {}
dict for {clock chain_ids} $scan_clock_chains {
  set flops [lmap item [lsort -integer -index 0 [dict get $domains $clock]] {lindex $item 1}]
  set count [llength $chain_ids]
  set total [llength $flops]
  for {set i 0} {$i < $count} {incr i} {
    set strip [lrange $flops [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    set keyed {}
    foreach inst $strip {
      lassign [center $inst] x y
      set row [expr {$y / $band}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    # A chain must not end on the first stage of a synchroniser, whose output settles late.
    set last [expr {[llength $ordered] - 1}]
    for {set j $last} {$j >= 0} {incr j -1} {
      if {![string match *first_stage* [[lindex $ordered $j] getName]]} break
    }
    if {$j < 0} { error "scan: chain of $clock holds synchroniser first stages only" }
    if {$j != $last} {
      set ordered [concat [lreplace $ordered $j $j] [list [lindex $ordered $j]]]
    }
    dict set chains [lindex $chain_ids $i] [list $clock $ordered]
  }
}

# STITCHING
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}
proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-5s %-8s %6s %10s  %-40s %s" chain clock flops wire_um first last]
set old_outputs {}
foreach id [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $id] clock flops
  set previous [port_net "scan_in\[$id\]"]
  set wire 0
  set last_point [center [lindex $flops 0]]
  foreach inst $flops {
    reconnect [$inst findITerm SI] $previous
    set previous [[$inst findITerm QN] getNet]
    set point [center $inst]
    set wire [expr {$wire + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    set last_point $point
  }
  # The last QN drives scan_out in place of the RTL's tie-low.
  set out [$block findBTerm "scan_out\[$id\]"]
  if {[$out getNet] ne "NULL"} {
    lappend old_outputs [$out getNet]
    $out disconnect
  }
  $out connect $previous
  puts $report [format "%-5d %-8s %6d %10.1f  %-40s %s" $id $clock [llength $flops] [expr {double($wire) / $dbu}] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# Tie cells left without a load go, together with their nets.
foreach net [lsort -unique $old_outputs] {
  if {[llength [$net getBTerms]]} continue
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads } else { lappend ties [$iterm getInst] }
  }
  if {$loads} continue
  foreach tie $ties { odb::dbInst_destroy $tie }
  odb::dbNet_destroy $net
}

global_connect
write_db $build_dir/4_1_global_place.odb
