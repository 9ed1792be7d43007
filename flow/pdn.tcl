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
# That pad comes from the M5 to M6 via that pdngen generates (below, after pdngen).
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

# NARROW M5 TO M6 VIA IN THE STACKS
# pdngen gives the stacks' M5 to M6 via an enclosure of 0.011 um on all four sides, so its M5 and
# M6 shapes are both 0.046 x 0.054 um. Wider than 0.032 um, the M6 shape takes the wide-metal
# spacing of 0.072 um, and so does the M5 shape against M5's 0.024 um width: run R14's router
# left 3,701 M6 spacing markers against these pads after its first pass. The LEF's rule
# (VIARULE M6_M5) asks an enclosure of 0.011 um along each layer's direction only. Here each such
# via becomes one whose M6 shape is 0.070 x 0.032 um (M6 is horizontal) and whose M5 shape is
# 0.024 x 0.084 um (M5 is vertical): each stays at its layer's width, so the normal spacing
# applies, and each is long enough for its layer's minimum area (M6 0.0021875 um2, M5 0.002 um2;
# the 0.054 x 0.032 um pad of the M6 to M7 via lies inside the new M6 shape). The cut is the same,
# so the grid's resistance does not change. pdngen takes no via of the block as a fixed via
# (PDN-1021), so the swap is made on its result.
proc narrow_stack_vias {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set narrow [odb::dbVia_create $block stack_via5_6]
  foreach {layer w h} {M5 0.024 0.084 V5 0.024 0.032 M6 0.070 0.032} {
    set x [expr {round($w * $dbu / 2)}]
    set y [expr {round($h * $dbu / 2)}]
    odb::dbBox_create $narrow [$tech findLayer $layer] [expr {-$x}] [expr {-$y}] $x $y
  }
  set swapped 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set wide {}
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![string match via5_6_* [$via getName]]} continue
        set shapes {}
        foreach via_box [$via getBoxes] {
          lappend shapes [[$via_box getTechLayer] getName] [$via_box getDX] [$via_box getDY]
        }
        set expected [list M5 [expr {round(0.046 * $dbu)}] [expr {round(0.054 * $dbu)}] \
          V5 [expr {round(0.024 * $dbu)}] [expr {round(0.032 * $dbu)}] \
          M6 [expr {round(0.046 * $dbu)}] [expr {round(0.054 * $dbu)}]]
        if {[lsort -stride 3 $shapes] ne [lsort -stride 3 $expected]} {
          error "pdn: [$via getName] has shapes $shapes, not the one-cut stack via this stage replaces"
        }
        lappend wide $box
      }
      foreach box $wide {
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire $narrow $x $y [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr swapped
      }
    }
  }
  if {$swapped == 0} { error "pdn: no M5 to M6 via of the stacks found to narrow" }
  puts "pdn: $swapped M5 to M6 vias of the stacks narrowed"
}
narrow_stack_vias

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/power_grid_$net.txt
}

write_db $build_dir/3_pdn.odb
