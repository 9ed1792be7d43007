source flow/load.tcl
load_database 4_1_global_place
read_constraints $flow_sdc
set_rc
restrict_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_routing_layers -]

set block [ord::get_db_block]
proc slvt_share {} {
  set slvt 0
  set cells 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [list $slvt $cells]
}

# PORT BUFFERS
# Every switching port gets its own buffer, so that hold repair after the tree can add delay
# between an input port and its flops.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup repair runs with scan_en low. Shift is timed at 10 ns in its own mode, and at the 1.25 ns
# of the flow's clock the scan_en fan-out would take the repair away from the functional paths.
# The hold repair after the tree leaves scan_en free again.
set_case_analysis 0 [get_ports scan_en]
# LVT alone first, then SLVT for what remains, so that SLVT goes only where LVT can't close.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent -skip_last_gasp
unset_dont_use $slvt_cells
restrict_cells
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent
lassign [slvt_share] slvt cells
if {$slvt > $slvt_max_share * $cells} {
  error "place: SLVT is $slvt of $cells cells, over the share of $slvt_max_share"
}

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build_dir/4_place.odb

# REPORTS
# scan_en is still held low from the repair, as the func mode holds it.
set report $report_dir/place_timing.txt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
set out [open $report a]
puts $out "\n20 worst setup paths\n"
close $out
sta::redirect_file_append_begin $report
sta::report_path_ends [lrange [find_timing_paths -path_delay max -group_path_count 20 \
  -endpoint_path_count 1 -sort_by_slack] 0 19]
sta::redirect_file_end

set out [open $report_dir/place_summary.txt w]
set core [[$block getCoreArea] area]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
puts $out [format "utilization %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $area / $core}]]
puts $out [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
puts $out "instances [llength [$block getInsts]]"
close $out

# LAYOUT PICTURE
write_def $build_dir/4_place.def
set lefs [lmap lef [concat [list $tech_lef] $cell_lefs [lindex [macro_views] 0]] {file tail $lef}]
exec klayout -zz -rd def_file=$build_dir/4_place.def -rd png=$report_dir/place.png \
  -rd width=1600 -rd height=820 -rd lefs=[join $lefs] -r flow/layout_image.py
