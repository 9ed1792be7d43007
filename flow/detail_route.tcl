source flow/load.tcl
source flow/backend.tcl

# This stage alone runs at twelve threads, which leaves room on a machine of 15 cores. The count is fixed
# here, since the router's result follows it. At twelve, R17's route peaked at 46.0 GB of the machine's
# 47 GB, so nothing else of that size can run beside it.
set droute_threads 12
set_thread_count $droute_threads

load_stage [stage_input 5_2_groute.odb]
apply_rc
read_flow_constraints
set_layers
if {![grt::have_routes]} { error "droute: the database holds no global routes" }

# NON-DEFAULT RULES
# The tree builder gives its root nets a double-spacing rule each (825 nets, about 400 rules). With them
# taken off R15's global route, the router's first pass ran about four times faster for each thread and
# left 22% fewer violations at 30% (5,210 against 6,695, a probe at six threads). The sign-off holds these
# nets to the LEF's spacing in any case, so the tree is routed at the default rule.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "droute: non-default rule taken off $ruled nets"

# DETAILED ROUTE
# Every pass writes its markers, so that a route stopped before its end still shows which classes and
# places each pass left (R11 to R13 were stopped with only the router's tables).
set route_options [list -droute_end_iter $droute_end_iter -output_drc $report_dir/droute_drc.rpt \
  -drc_report_iter_step 1 -verbose 1]
detailed_route {*}$route_options
# A route that ends with violations is started once more on its own result, at most twice: a new start
# checks every tile again and reroutes the nets at each marker. On run R19's ECO database it took the
# 13 violations that the last passes had left to none.
for {set again 1} {$again <= 2 && [drt::detailed_route_num_drvs] > 0} {incr again} {
  puts "droute: [drt::detailed_route_num_drvs] router violations left, so the route starts again on its result"
  detailed_route {*}$route_options
}

set violations [drt::detailed_route_num_drvs]
# A failed check below would make the stage's database go, so the pass's result is kept apart first.
write_db $build_dir/5_3_droute_pass.odb

# ANTENNAS
# Each diode that repair adds needs another routing pass, and each such pass on this design costs a
# good part of the first one (record R9). While the router leaves violations, a later pass rewires
# the nets around them, so antennas are repaired only on a route that the router left clean; until
# then the check below counts them and the stage report lists them.
if {$violations == 0} {
  for {set round 0} {$round < 3 && [antenna_repair]} {incr round} {
    detailed_route {*}$route_options
  }
  set violations [drt::detailed_route_num_drvs]
} else {
  puts "droute: $violations router violations left, so antenna repair waits for a clean route"
}
set antennas [check_antennas -report_file $report_dir/droute_antennas.txt]

set unrouted [unrouted_nets]
if {$unrouted} { error "droute: $unrouted nets without wires" }

write_db $build_dir/5_3_droute.odb

# TIMING ON EXTRACTED PARASITICS
extract_and_annotate $build_dir/5_3_droute.spef
stage_report droute [list router_violations $violations antenna_violations $antennas]
