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
# Every M2 rail has an M8 strap of its own net on top of it, 0.22 um wide, so M8 covers 80% of
# the core and carries the current across the block. pdngen builds no stack through a strap of
# the same net, so the rails reach M8 through narrow M7 straps instead: a stack at each crossing
# of a rail and an M7 strap of its net, and a via from each M7 strap to every M8 strap above it.
# Each net has an M7 strap every 10.8 um, close to the platform's own 11.88 um strap pitch. At
# 2.7 um (run R10) the stacks' landing pads on M3 to M6 caused most of the router's M6 violations
# and a quarter of its M3 markers; at 5.4 um (run R12) the M6 markers were still the second class
# of the first pass, while the drop stayed at 0.9% of the 2% budget and the cells' own drop moved
# by 0.25 mV. The pitch is derived from that budget in the specification's power grid section.
# The stacks have one cut a layer. With two (run R12), V2 to V4 put two cuts along the rail, each
# M3 pad was 0.142 um wide, and the column of pads down every strap closed five M3 tracks across
# the core, where the router shorted and crowded signals against them (run R10: 3,212 M3 shorts
# and 1,128 M3 spacing markers against VDD and VSS). The offset centres each stack on an M3 track
# (tracks at 0.009 + 0.036 k um from the die's edge; 5.4 and 10.8 are multiples of 0.036), so its
# one-cut M3 pad, 0.04 um wide, closes three tracks. A stack's M6 pad is 0.054 um square, which the M6 wide-metal rule
# keeps 0.072 um from any wire, so it takes three M6 tracks wherever it lies; in run R10 the rails
# that lay on an M6 track had as many M6 markers as the others, so only fewer stacks help on M6.
# That pad is a square M6 wire that pdngen adds to each stack (below, after pdngen).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.16 -spacing 5.24 -pitch 10.8 -offset 1.737
add_pdn_stripe -grid core -layer M8 -width 0.22 -spacing 0.05 -pitch [expr {2 * $row_height}] \
  -offset [expr {$row_height - 0.11}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.114 0.114} -max_columns 1
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The fakeram supply pins are M4 bars across the macro. M5 straps over each macro take them up
# to the core grid's M8 straps, which run on over the macros. The macro grid keeps M6 and M7
# over the macro and its halo to itself, so no core M7 strap or stack lies there.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $design_macros \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.36 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 1

pdngen

# STACK PADS
# pdngen puts a 0.054 um square M6 wire in every rail stack, so a narrower M5 to M6 via (trial T10) leaves
# the pad's width and only sticks out of it: run R17's sign-off found 9,366 'M6 may not bend' markers
# at those vias (R15: 46) and the router's M6 markers against the pads did not fall. The stacks keep
# pdngen's vias.

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/power_grid_$net.txt
}

write_db $build_dir/3_pdn.odb
