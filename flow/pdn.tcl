source flow/load.tcl
load_database 2_1_scan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform leaves M8 and M9 without resistance, which stops drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10

# CORE GRID
# Rails on M1 and M2 under every row, straps on M8 and M9, and via stacks from the M2 rails
# to the M9 straps. M3 to M7 carry signals only. M8 runs parallel to the rails, so a wide M8
# strap would cut the stacks of every rail beneath it: the M8 straps are narrow and lie midway
# between two rails, on a pitch of 40 rows.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing [expr {6 * $row_height - 0.08}] \
  -pitch [expr {40 * $row_height}] -offset [expr {$row_height / 2 - 0.04}]
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 1.9 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The fakeram supply pins are M4 bars across the macro. M5 straps over each macro take them up
# to the core grid's M8 straps. A direct M5 to M9 connection would make pdngen cut the core
# grid's M8 straps over every macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $design_macros \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.36 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/power_grid_$net.txt
}

write_db $build_dir/3_pdn.odb
