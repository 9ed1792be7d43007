source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build_dir/4_place.odb"}]
set floorplan_database [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$build_dir/2_floorplan.odb"}]
foreach file [list $database $floorplan_database] {
  if {![file exists $file]} { error "check_floorplan: $file is missing" }
}

set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "check_floorplan: ok   $message"
  } else {
    puts "check_floorplan: FAIL $message"
    incr ::failures
  }
}

# UTILIZATION AT THE FLOORPLAN
# The specification sizes the frozen outline for 54% of the frozen netlist's cells and macros (its
# floorplan section: 12,060 um2 of cells), so that figure is held over the core of the floorplan in
# hand. The netlist in hand is counted and reported too, standard cells as synthesised and macros,
# taps left out: a synthesis after the freeze may change its area, and the outline stays.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_database
set floorplan [[$floorplan_db getChip] getBlock]
set fp_dbu [$floorplan getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($fp_dbu * $fp_dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$floorplan getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / ($fp_dbu * $fp_dbu)}]
set utilization [expr {($frozen_cell_area + $macro_area) / $core_um2}]
check {abs($utilization - $core_utilization) <= 0.01} \
  [format "utilization of the frozen netlist (%d um2 of cells, %.1f um2 of macros) at the floorplan %.3f, specified %.2f" \
    $frozen_cell_area $macro_area $utilization $core_utilization]
puts [format "check_floorplan: note the netlist in hand, %.1f um2 of cells, starts at %.3f of the core" \
  $cell_area [expr {($cell_area + $macro_area) / $core_um2}]]

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
foreach {label box} [list die $die core $core] {
  set ratio [expr {double([$box dx]) / [$box dy]}]
  check {abs($ratio - 1.0 / $aspect_ratio) < 0.005} [format "%s %.2f x %.2f um, width over height %.3f" \
    $label [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}] $ratio]
}

set die_um2 [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
check {$die_um2 <= $die_area_max} [format "die area %.1f um2, at most %d" $die_um2 $die_area_max]
check {[$core dy] == round($core_rows * $row_height * $dbu)} \
  [format "core height %.2f um, frozen at %d rows" [expr {double([$core dy]) / $dbu}] $core_rows]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict lappend macros [[$inst getMaster] getName] $inst }
}
check {[lsort [dict keys $macros]] eq [lsort [dict keys $macro_counts]]} "macro masters [lsort [dict keys $macros]]"
dict for {master count} $macro_counts {
  set found [expr {[dict exists $macros $master] ? [llength [dict get $macros $master]] : 0}]
  check {$found == $count} "$found of $master, specified $count"
}

# Halos: every macro has one of the specified size, and no row reaches into it.
set halo [expr {round($macro_halo * $dbu)}]
set rows [$block getRows]
dict for {master instances} $macros {
  foreach inst $instances {
    set box [$inst getHalo]
    set sized [expr {$box ne "NULL" && [$box xMin] >= $halo && [$box yMin] >= $halo && [$box xMax] >= $halo && [$box yMax] >= $halo}]
    set bbox [$inst getBBox]
    set intruding 0
    foreach row $rows {
      set r [$row getBBox]
      if {[$r xMin] < [$bbox xMax] + $halo && [$bbox xMin] - $halo < [$r xMax] &&
          [$r yMin] < [$bbox yMax] + $halo && [$bbox yMin] - $halo < [$r yMax]} { incr intruding }
    }
    check {$sized && !$intruding} "[$inst getName] halo $macro_halo um, rows inside it $intruding"
  }
}

# Orientations: fakeram pins sit on the west edge in R0, so MY faces them east.
proc west {inst} { return [[$inst getBBox] xMin] }
proc south {inst} { return [[$inst getBBox] yMin] }
foreach inst [dict get $macros fakeram7_64x256] {
  check {[$inst getOrient] eq "MY" && [west $inst] == [$core xMin]} \
    "group store [$inst getName] [$inst getOrient] against the west edge, pins east"
}
set store_east [tcl::mathfunc::max {*}[lmap inst [dict get $macros fakeram7_64x256] {[$inst getBBox] xMax}]]
# Payload: each MY macro faces an R0 macro at the same height across a shared channel.
set payload [dict get $macros fakeram7_128x64]
foreach inst $payload {
  if {[$inst getOrient] ne "MY"} continue
  set partner ""
  foreach other $payload {
    if {[$other getOrient] eq "R0" && [south $other] == [south $inst] && [west $other] > [west $inst]} {
      if {$partner eq "" || [west $other] < [west $partner]} { set partner $other }
    }
  }
  set faces [expr {$partner ne "" && [west $partner] - [[$inst getBBox] xMax] > 0}]
  check {$faces} "payload [$inst getName] MY faces [expr {$partner eq {} ? {nothing} : [$partner getName]}] R0"
}
set orients [lsort [lmap inst $payload {$inst getOrient}]]
check {$orients eq [lsort [concat [lrepeat 4 MY] [lrepeat 4 R0]]]} "payload orientations $orients"
set metadata [lsort -command {apply {{a b} {expr {[west $a] - [west $b]}}}} [dict get $macros fakeram7_256x32]]
check {[lmap inst $metadata {$inst getOrient}] eq {MY R0}} "metadata banks face each other (west MY, east R0)"
set row_top [expr {[$core yMin] + 2 * [[[lindex $payload 0] getMaster] getHeight] + $dbu}]
foreach inst [concat $payload $metadata] {
  check {[[$inst getBBox] yMax] <= $row_top && [west $inst] > $store_east} \
    "[$inst getName] in the south row east of the group store"
}

# PINS
set die_xmax [$die xMax]
set die_ymax [$die yMax]
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [$bpin getBBox]
  set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc ports_of {prefix} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[string first $prefix [$bterm getName]] == 0} { lappend found [$bterm getName] }
  }
  return $found
}
proc bus_bits {names} {
  set bits {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} { dict lappend bits $bus [list $index $name] }
  }
  return $bits
}

# north edge: group order, bit order, layers
set previous_east -1
foreach prefix $north_groups {
  set names [ports_of $prefix]
  set places [lmap name $names {pin_place $name}]
  set on_edge [llength [lsearch -all -inline -not -exact [lmap place $places {expr {[lindex $place 6] == $::die_ymax}}] 1]]
  set layers [lsort -unique [lmap place $places {lindex $place 2}]]
  check {[llength $names] > 0 && $on_edge == 0} "$prefix [llength $names] ports on the north edge"
  set stray {}
  foreach layer $layers {
    if {$layer ni $north_layers} { lappend stray $layer }
  }
  check {[llength $stray] == 0} "$prefix layers $layers"
  set xs [lmap place $places {lindex $place 0}]
  set west_x [tcl::mathfunc::min {*}$xs]
  check {$west_x > $previous_east} "$prefix lies east of the group before it (north order [join $north_groups {, }])"
  set previous_east [tcl::mathfunc::max {*}$xs]
  dict for {bus bits} [bus_bits $names] {
    set ordered [lmap bit [lsort -integer -index 0 $bits] {lindex [pin_place [lindex $bit 1]] 0}]
    set rising 1
    for {set i 1} {$i < [llength $ordered]} {incr i} {
      if {[lindex $ordered $i] <= [lindex $ordered [expr {$i - 1}]]} { set rising 0 }
    }
    check {$rising} "$bus bit order west to east, bit 0 westmost"
  }
}

# west edge: clk and rst_n at mid-height, register port above them, scan below
set middle [expr {[$die yMax] / 2}]
set clock_ys {}
foreach name {clk rst_n} {
  lassign [pin_place $name] x y layer xmin
  lappend clock_ys $y
  check {$xmin == [$die xMin] && abs($y - $middle) < 0.05 * [$die dy] && $layer in $west_layers} \
    "$name on the west edge at mid-height"
}
set top_clock [tcl::mathfunc::max {*}$clock_ys]
set bottom_clock [tcl::mathfunc::min {*}$clock_ys]
foreach name [concat {cfg_clk cfg_rst_n} [ports_of csr_]] {
  lassign [pin_place $name] x y layer xmin
  if {!($xmin == [$die xMin] && $y > $top_clock && $layer in $west_layers)} {
    check 0 "$name on the west edge north of clk"
  }
}
check 1 "register port and cfg_clk checked on the west edge north of clk"
foreach name [ports_of scan_] {
  lassign [pin_place $name] x y layer xmin
  if {!($xmin == [$die xMin] && $y < $bottom_clock && $layer in $west_layers)} {
    check 0 "$name on the west edge south of clk"
  }
}
check 1 "scan ports checked on the west edge south of clk"

# SCAN CHAINS
proc driven_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}
proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [clock_source [$inst findITerm CLK]] }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { return [clock_source $input] }
    }
  }
  return ""
}
# The next SI from a QN, through any buffers that repair put on the chain or on the QN's functional loads.
proc next_in_chain {net} {
  foreach iterm [driven_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        # A buffer that drives only functional loads leads nowhere: the other loads are tried next.
        set found [next_in_chain [$output getNet]]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}
proc reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} { return 1 }
  foreach iterm [driven_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [reaches_port [$output getNet] $port]} { return 1 }
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained 0
dict for {clock ids} $scan_clock_chains {
  foreach id $ids {
    set net [[$block findBTerm "scan_in\[$id\]"] getNet]
    set flops {}
    set clocks {}
    while {$net ne "NULL" && [set inst [next_in_chain $net]] ne ""} {
      lappend flops $inst
      dict incr clocks [clock_source [$inst findITerm CLK]]
      set net [[$inst findITerm QN] getNet]
      if {[llength $flops] > $scan_flops} break
    }
    set ends [expr {[llength $flops] && [reaches_port $net "scan_out\[$id\]"]}]
    set last [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
    check {$ends && [dict keys $clocks] eq [list $clock] && ![string match *first_stage* $last]} \
      "chain $id: [llength $flops] flops on [dict keys $clocks], specified $clock, ends on scan_out\[$id\]"
    incr chained [llength $flops]
  }
}
check {[dict size $scan_clock_chains] == 2 && [llength [concat {*}[dict values $scan_clock_chains]]] == $scan_chains} \
  "$scan_chains chains specified"
check {$chained == $scan_flops} "$chained of $scan_flops scan flops on the chains"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top [[$tech findLayer M7] getRoutingLevel]
set bottom [[$tech findLayer M1] getRoutingLevel]
foreach layer [list $min_routing_layer $max_routing_layer {*}$clock_routing_layers {*}$north_layers {*}$west_layers] {
  set level [[$tech findLayer $layer] getRoutingLevel]
  check {$level >= $bottom && $level <= $top} "signal layer $layer within M1 to M7"
}
# The routed wires' top layer is the sign-off's routing check (top_layer in its configuration).

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: PASS"
