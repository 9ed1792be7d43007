# Bad input for scripts/check_floorplan.tcl: the placed database with rmw_data[0] and
# rmw_data[1] swapped on the north edge. The check must report the bit order.
source flow/settings.tcl
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron].0

proc pin_of {name} {
  set bpin [lindex [[$::block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / (2 * $::dbu)}] [expr {([$box yMin] + [$box yMax]) / (2 * $::dbu)}] \
    [expr {[$box getDX] / $::dbu}] [expr {[$box getDY] / $::dbu}]]
}

set first [pin_of {rmw_data[0]}]
set second [pin_of {rmw_data[1]}]
foreach {name place} [list {rmw_data[0]} $second {rmw_data[1]} $first] {
  lassign $place layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
    -force_to_die_boundary
}

file mkdir $build_dir/tests
write_db $build_dir/tests/floorplan_swapped_pins.odb
