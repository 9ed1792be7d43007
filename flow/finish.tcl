source flow/load.tcl
source flow/backend.tcl

load_stage [stage_input 5_3_droute.odb]
apply_rc
read_flow_constraints

# FILL
filler_placement $fill_cells
check_placement -verbose

# SUPPLIES
connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/finish_grid_$net.txt
}

# CHECKS
# The router's checker is not run again here: on run R10's routed database drt::check_drc grew past the
# machine's 47 GB and was killed. The count is the router's own, and the sign-off's routing check runs
# the checker afresh, decap and filler included.
set unrouted [unrouted_nets]
if {$unrouted} { error "finish: $unrouted nets without wires" }
set handle [open $report_dir/droute.txt]
set droute_report [read $handle]
close $handle
if {![regexp -line {^router_violations\s+(\d+)$} $droute_report -> router_violations]} {
  error "finish: the detailed route stage's report has no router_violations line"
}
set antennas [check_antennas -report_file $report_dir/finish_antennas.txt]

# DATABASE AND VIEWS
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [physical_only_masters] $build_dir/6_final.v
write_sdc -no_timestamp $build_dir/6_final.sdc

# The GDS is streamed with the LEFs that this database was made with.
set lefs [concat [list $tech_lef] $cell_lefs [lindex [macro_views] 0]]
set handle [open $build_dir/6_final.lefs w]
puts $handle [join [lmap lef $lefs {file normalize $lef}] \n]
close $handle

# LAYOUT PICTURE
file delete $report_dir/route.png
exec -ignorestderr klayout -zz -rd def_file=$build_dir/6_final.def -rd png=$report_dir/route.png \
  -rd width=1600 -rd height=820 -rd lefs=[join [lmap lef $lefs {file tail $lef}]] -r flow/layout_image.py
if {![file exists $report_dir/route.png]} { error "finish: no layout picture" }

# TIMING ON EXTRACTED PARASITICS
extract_and_annotate $build_dir/6_final.spef
stage_report finish [list router_violations $router_violations antenna_violations $antennas unrouted_nets $unrouted]
