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
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -repair_clock_nets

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
  $iterm connect $net
  puts [format "cts: %s/clk on %s, driver %.1f um away" [[$iterm getInst] getName] [$net getName] \
    [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
}

# CONSTRAINTS AFTER THE TREE
estimate_parasitics -placement
read_flow_constraints
stage_report cts_before_repair

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin_ps -verbose
repair_hold 30
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report cts

write_db $build_dir/5_1_cts.odb
