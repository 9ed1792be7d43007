source flow/load.tcl
source flow/backend.tcl

load_stage [stage_input 5_1_cts.odb]
apply_rc
estimate_parasitics -placement
read_flow_constraints
restrict_cells
keep_tree
set_layers

# Clock gates are left free: their enable and test pins are data loads that slew and hold repair must be
# able to buffer, and repair_design stops with RSZ-3006 at a kept load (run R17). Every ICG master is
# barred, so repair can't resize them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { $inst setDoNotTouch 0 }
}

# PORT BUFFERS
# Placement buffers every port. A database placed without them gets them here, ahead of the
# repairs below, because hold repair can't add delay at a port that drives its flops directly.
set unbuffered [unbuffered_ports]
puts "groute: [llength $unbuffered] ports without their own buffer"
if {[llength $unbuffered]} {
  buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
  detailed_placement
  estimate_parasitics -placement
}

# GLOBAL ROUTE
set_layer_adjustments
pin_access
set overflow [routed_overflow {global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose}]
estimate_parasitics -global_routing
stage_report groute_before_repair [list overflow $overflow]

# REPAIR ON GLOBAL ROUTES
# Slews are repaired with a margin, since extraction after routing put 25 pins, most of them scan enable
# pins, up to 7 ps over the 320 ps limit at SS (run R10). With 10% (288 ps) held here, run R14's
# sign-off still read 313 ps at SS and 331 ps at FF on the loads of one BUFx10 with 77 of them
# (14 pins over at FF): the routed wire is 15% slower than this estimate, so the margin is 20%.
repair_design -slew_margin 20 -verbose
global_route -start_incremental
detailed_placement
set overflow [routed_overflow {global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt}]

estimate_parasitics -global_routing
# The first phase keeps working the worst path long after moves stop helping it (the fold operand
# stayed at -30.0 ps from iteration 185 to 620), so the repair is capped. The ECO stage repairs
# what is left on extracted parasitics.
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $groute_tns_percent -max_iterations 300 -verbose
repair_hold 30
global_route -start_incremental
detailed_placement
set overflow [routed_overflow {global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt}]

# ANTENNAS
antenna_repair
check_antennas -report_file $report_dir/groute_antennas.txt

# GATE
# Detailed routing is most of the run time, so it starts only from a database that nearly meets timing.
estimate_parasitics -global_routing
stage_report groute [list overflow $overflow]

set misses {}
foreach corner $corners {
  set setup [sta::worst_slack -scene $corner -max]
  set hold [sta::worst_slack -scene $corner -min]
  if {$setup < $groute_wns_floor_ps} { lappend misses "setup $setup ps at $corner" }
  if {$hold < $groute_hold_floor_ps} { lappend misses "hold $hold ps at $corner" }
}
if {[llength $misses]} {
  write_db $build_dir/5_2_groute-failed.odb
  error "groute: [join $misses {, }]; written as 5_2_groute-failed.odb, detailed routing not started"
}

write_db $build_dir/5_2_groute.odb
