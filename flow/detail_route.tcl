source flow/load.tcl
source flow/backend.tcl

load_stage [stage_input 5_2_groute.odb]
apply_rc
read_flow_constraints
set_layers
if {![grt::have_routes]} { error "droute: the database holds no global routes" }

# DETAILED ROUTE
set route_options [list -droute_end_iter $droute_end_iter -output_drc $report_dir/droute_drc.rpt -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
# Each diode that repair adds needs another routing pass.
for {set round 0} {$round < 3 && [antenna_repair]} {incr round} {
  detailed_route {*}$route_options
}
set antennas [check_antennas -report_file $report_dir/droute_antennas.txt]

set violations [drt::detailed_route_num_drvs]
set unrouted [unrouted_nets]
if {$unrouted} { error "droute: $unrouted nets without wires" }

write_db $build_dir/5_3_droute.odb

# TIMING ON EXTRACTED PARASITICS
extract_and_annotate $build_dir/5_3_droute.spef
stage_report droute [list router_violations $violations antenna_violations $antennas]
