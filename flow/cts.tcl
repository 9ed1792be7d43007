source flow/load.tcl
source flow/backend.tcl

load_stage [stage_input 4_place.odb]
apply_rc
read_constraints $flow_sdc
restrict_cells
set_layers

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own and clock them well before the
# registers. They come off the clock here and go onto the register tree's leaves once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "cts: [$inst getName] has no clock" }
  lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins taken off their nets"

# CLOCK TREE
# Without dummy loads: in R12 the tree builder added 1,513 of them (311 BUFx8 and 1,202 inverters)
# to even out the leaves' load. Trial T5 (record R13) left them out on R13's placement: skew and
# latency stayed within 4 ps, setup -14.9 ps against -12.0 ps and hold +10.1 / +2.3 ps against
# +11.0 / +2.6 ps after repair, with 1,444 fewer cells and 123 fewer hold buffers.
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# MACROS ONTO THE LEAVES
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]}]
}

# Leaf nets of the tree below a root net, reached through buffers and inverters only, with the
# place of each leaf's driver.
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_register_clock $iterm]} { set is_leaf 1; continue }
      set inst [$iterm getInst]
      # Only the tree's buffers and inverters lead on: a leaf behind a clock gate would clock the
      # macro only while that gate is open.
      if {![regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
    if {$is_leaf} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          lappend leaves [list $net $x $y]
        }
      }
    }
  }
  return $leaves
}

# Each SRAM gets a buffer of its own beside its clock pin, driven from the net above its nearest leaf,
# so that it is clocked at the leaves' level. Hung on a leaf itself, the four SRAMs of a payload bank
# loaded one BUFx8 leaf with up to 42 um of wire, and its flops saw 172 ps of clock slew (run R10).
set dbu [$block getDbUnitsPerMicron]
foreach item $macro_clocks {
  lassign $item iterm root_name
  set leaves [tree_leaves [$block findNet $root_name]]
  if {![llength $leaves]} { error "cts: no register leaf below $root_name" }
  lassign [$iterm getAvgXY] found px py
  set best {}
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {![llength $best] || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  lassign $best net distance
  set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
  set leaf_buffer [$driver getInst]
  set parent [lindex [lmap pin [$leaf_buffer getITerms] {expr {[$pin isInputSignal] ? [$pin getNet] : [continue]}}] 0]
  $iterm connect $parent

  # The buffer stands just outside the halo, on the pin's side of the macro.
  set macro [$iterm getInst]
  set box [$macro getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  if {abs($px - [$box xMin]) < abs($px - [$box xMax])} {
    set bx [expr {[$box xMin] - $halo - 2 * $dbu}]
  } else {
    set bx [expr {[$box xMax] + $halo + $dbu}]
  }
  set macro_name [$macro getName]
  set buffer_name "clkbuf_macro_[string map {. _ [ _ ] _ \\ {}} $macro_name]"
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins "$macro_name/clk"] \
    -location [list [expr {double($bx) / $dbu}] [expr {double($py) / $dbu}]] -buffer_name $buffer_name
  set buffer [[lindex [lmap pin [[$iterm getNet] getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getInst]
  if {[$buffer getMaster] ne [$leaf_buffer getMaster]} { error "cts: no clock buffer for $macro_name" }
  foreach pin [$buffer getITerms] {
    if {[$pin getNet] ne "NULL"} { [$pin getNet] setSigType CLOCK }
  }
  puts [format "cts: %s/clk on its own buffer below %s, leaf driver %.1f um away" $macro_name \
    [$parent getName] [expr {double($distance) / $dbu}]]
}

# SCAN CHAINS IN LEAF ORDER
# Between leaves that share only the root, the clock derates leave a shift hold miss at almost every
# link of a chain, and in run R9 hold repair filled them with about 8,500 delay cells on SI pins. Each
# chain keeps its flops, now grouped by the leaf that clocks them, so that most links join two flops
# on one leaf net.
proc driven_inputs {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# The SI pin or scan_out port that a net reaches, through buffers and inverters only, with the
# cells on the way.
proc chain_step {net id} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$id\]"} { return [list port $bterm {} $bterm] }
  }
  foreach iterm [driven_inputs $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst {} $iterm]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set found [chain_step [$output getNet] $id]
      if {[llength $found]} {
        # The pin returned is the one nearest the port: the input of the cell that drives the port's
        # own net. A cell nearer the flop may also drive functional loads of the last flop, and
        # reconnecting its input moved them onto the new last flop (run R14: nine registers of the
        # ingress queue and one of payload bank 0 lost their source in the sign-off's equivalence).
        lassign $found kind object cells entry
        if {![llength $cells]} { set entry $iterm }
        return [list $kind $object [linsert $cells 0 $inst] $entry]
      }
    }
  }
  return {}
}

set sources_before_stitching [functional_sources]
set chain_cells {}
set band_height [expr {round(4.0 * [$block getDbUnitsPerMicron])}]
set leaf_links 0
set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-5s %-8s %6s %10s  %-40s %s" chain clock flops wire_um first last]
dict for {clock chain_ids} $scan_clock_chains {
  foreach id $chain_ids {
    # TRACE
    set net [[$block findBTerm "scan_in\[$id\]"] getNet]
    set flops {}
    set head ""
    while 1 {
      set step [chain_step $net $id]
      if {![llength $step]} { error "cts: chain $id breaks after [llength $flops] flops" }
      lassign $step kind object cells entry
      foreach cell $cells { dict set chain_cells [$cell getName] 1 }
      if {$kind eq "port"} break
      if {$head eq ""} { set head [[$object findITerm SI] getNet] }
      lappend flops $object
      set net [[$object findITerm QN] getNet]
    }
    # The pin nearest scan_out on the way from the last QN (see chain_step) takes the new last QN.
    set tail $entry

    # ORDER
    # Leaves are walked by the centre of their flops in bands of 4 um, alternately east and west, and
    # the flops of a leaf from the one nearest the last placed stage.
    set groups {}
    foreach inst $flops {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {leaf members} $groups {
      set sx 0
      set sy 0
      foreach inst $members {
        lassign [$inst getLocation] x y
        incr sx $x
        incr sy $y
      }
      set cx [expr {$sx / [llength $members]}]
      set band [expr {[expr {$sy / [llength $members]}] / $band_height}]
      lappend keyed [list $band [expr {$band % 2 ? -$cx : $cx}] $members]
    }
    set ordered {}
    set point [[lindex $flops 0] getLocation]
    foreach group [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      set members [lindex $group 2]
      while {[llength $members]} {
        set best 0
        set best_distance {}
        set index 0
        foreach inst $members {
          lassign [$inst getLocation] x y
          set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
          if {$best_distance eq {} || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set inst [lindex $members $best]
        lappend ordered $inst
        set point [$inst getLocation]
        set members [lreplace $members $best $best]
      }
    }
    # A chain must not end on the first stage of a synchroniser, whose output settles late.
    set last [expr {[llength $ordered] - 1}]
    for {set j $last} {$j >= 0} {incr j -1} {
      if {![string match *first_stage* [[lindex $ordered $j] getName]]} break
    }
    if {$j < 0} { error "cts: chain $id holds synchroniser first stages only" }
    if {$j != $last} { set ordered [concat [lreplace $ordered $j $j] [list [lindex $ordered $j]]] }

    # STITCHING
    set previous $head
    set previous_leaf ""
    set wire 0
    set last_point {}
    foreach inst $ordered {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      set leaf [[$inst findITerm CLK] getNet]
      if {$leaf eq $previous_leaf} { incr leaf_links }
      set previous_leaf $leaf
      lassign [$inst getLocation] x y
      if {[llength $last_point]} {
        set wire [expr {$wire + abs($x - [lindex $last_point 0]) + abs($y - [lindex $last_point 1])}]
      }
      set last_point [list $x $y]
    }
    $tail disconnect
    $tail connect $previous
    puts $report [format "%-5d %-8s %6d %10.1f  %-40s %s" $id $clock [llength $ordered] \
      [expr {double($wire) / [$block getDbUnitsPerMicron]}] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
  }
}
close $report

# Buffers and inverters that served only the old links go.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $chain_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [driven_inputs $net]] || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set changed 1
  }
}
puts "cts: scan chains stitched in leaf order, $leaf_links links within one leaf, $removed chain buffers removed"
check_functional_sources $sources_before_stitching "cts: scan stitching"

# CONSTRAINTS AFTER THE TREE
estimate_parasitics -placement
read_flow_constraints
stage_report cts_before_repair

# TIMING REPAIR
keep_tree
repair_timing -setup -setup_margin $setup_margin_ps -verbose
repair_hold 30
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report cts

# The tree's buffers and the hold buffers onto the supplies.
connect_supplies
write_db $build_dir/5_1_cts.odb
