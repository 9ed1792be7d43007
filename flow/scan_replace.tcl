# The swap is a netlist edit alone, so no Liberty is read and the timer keeps out of it.
source flow/load.tcl
read_db $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_replace: scan_en drives no net" }

# FLOP SWAP
# SDFH has QN only, as DFFHQN has, so the data path keeps its polarity. The asynchronous-reset
# flops of the reset synchronisers have no scan twin and stay as they are.
set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "scan_replace: no SDFHx$drive for $master" }
    lappend swapped [list $inst $scan_master]
  } elseif {![[$inst getMaster] isBlock] && ([[$inst getMaster] isSequential] || [string match DFF* $master])} {
    lappend kept [list [$inst getName] $master]
  }
}

set counts {}
set swapped_names {}
foreach item $swapped {
  lassign $item inst scan_master
  set name [$inst getName]
  lappend swapped_names [list $name [[$inst getMaster] getName] [$scan_master getName]]
  set connections {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "scan_replace: $name/$pin is not connected" }
    lappend connections $pin $net
  }
  dict incr counts "[[$inst getMaster] getName] -> [$scan_master getName]"
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  # Until the chains are stitched after placement, SI is tied to the flop's own QN. One tie
  # net to every SI would pull the placement together and fill the congestion estimate.
  [$scan_flop findITerm SI] connect [dict get $connections QN]
}

# REPORT
set report [open $report_dir/scan_replace.txt w]
puts $report "swapped [llength $swapped] flops"
dict for {change count} $counts { puts $report [format "  %-48s %6d" $change $count] }
puts $report "not swapped [llength $kept] sequential cells"
foreach item $kept { puts $report [format "  %-60s %s" {*}$item] }
puts $report "swapped flops"
foreach item $swapped_names { puts $report [format "  %-60s %s -> %s" {*}$item] }
close $report
puts "scan_replace: [llength $swapped] flops swapped, [llength $kept] kept"

write_db $build_dir/2_1_scan.odb
