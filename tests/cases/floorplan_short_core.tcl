# Bad input for scripts/check_floorplan.tcl: the floorplan with its core a tenth lower (the rows above
# it taken out). The frozen netlist then starts at 60% of it, and the check must report the
# utilization at the floorplan.
source flow/settings.tcl
read_db $::env(CHECK_FLOORPLAN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set top [expr {[$core yMin] + [$core dy] * 9 / 10}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
set short [odb::Rect]
$short init [$core xMin] [$core yMin] [$core xMax] $top
$block setCoreArea $short
puts "floorplan_short_core: core top at [expr {double($top) / [$block getDbUnitsPerMicron]}] um, $removed rows taken out"
file mkdir $build_dir/tests
write_db $build_dir/tests/floorplan_short_core.odb
