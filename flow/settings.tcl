# PATHS
set design afe
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/afe"}]
set report_dir $build_dir/reports
set lib_build_dir $build_dir/lib
set rtl_files [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : [lsort [glob rtl/*.sv]]}]
set func_sdc constraints/afe_func.sdc
set shift_sdc constraints/afe_shift.sdc
set flow_sdc flow/afe_flow.sdc

# LIBRARIES
# SS is the platform's WC corner. LVT is the base Vt and SLVT serves timing repair. RVT is read
# only for the ICGx1_ASAP7_75t_R that the RTL instantiates (synthesis maps it onto its LVT twin)
# and for the ports' driving cell.
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
proc corner_libs {vt} {
  set names {}
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    lappend names asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib
  }
  lappend names asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  return $names
}
set lvt_libs [lmap name [corner_libs LVT] {file join $lib_build_dir $name}]
set slvt_libs [lmap name [corner_libs SLVT] {file join $lib_build_dir $name}]
set rvt_seq_lib $lib_build_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set rvt_buffer_lib $lib_build_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib

# MACROS
# The memory release withdraws these two; setup drops them from the platform's list.
set withdrawn_macros {fakeram_256x128 fakeram_256x64}
set macro_list_file $build_dir/macros.txt
set design_macros {fakeram7_128x64 fakeram7_256x32 fakeram7_64x256}
set macro_counts {fakeram7_128x64 8 fakeram7_256x32 2 fakeram7_64x256 2}

# SYNTHESIS
# Masters whose pins the router reaches only with M2 stubs that break the end-of-line rules: in R10's
# first pass they carried 300 to 800 M2 markers for every 1,000 cells (NAND2x1 29), and these five
# held 25% of the M2 markers in 6% of the cells (record R13). Neither synthesis nor repair uses them;
# without them synthesis gives 84,420 cells instead of 81,358 and 1.8% more cell area (trial T6).
set pin_access_dont_use {OA222x2_ASAP7* AO221x*_ASAP7* OA33x2_ASAP7* AO32x*_ASAP7* AO222x2_ASAP7*}
set dont_use_cells [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} $pin_access_dont_use]
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set clock_period_ps 1250

# FLOORPLAN
# The outline is frozen with the RTL, sized once for the starting utilization of the frozen
# netlist, so a later synthesis can't move it.
set core_utilization 0.54
set frozen_cell_area 12060             ;# um2, cells of the frozen netlist as the floorplan counts them
set aspect_ratio 0.5                   ;# height over width
set core_rows 488                      ;# 131.76 um, for a 263.52 x 131.76 um core
set die_area_max 35870                 ;# um2
set core_margin_y 1.08                 ;# four rows, die to core
set core_margin_x [expr {2 * $core_margin_y}]
set site asap7sc7p5t
set row_height 0.27
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set north_groups {ret_ rmw_ req_ rsp_}
set north_layers {M5 M7}
set west_layers {M4 M6}
set min_routing_layer M2
set max_routing_layer M7
set clock_routing_layers {M2 M7}

# SCAN
set scan_chains 8
set scan_clock_chains {clk {0 1 2 3 4 5 6} cfg_clk {7}}

# PLACEMENT
set thread_count 8
# Cells fill 54% of the area that macros and halos leave free (run R10's placement). At 0.62 the
# placer packed the north band to the target and left channels empty, and the router's M2
# violations lie between signals. 0.58 keeps room for the tree and repair buffers (about 8%).
set place_density 0.58
set slvt_max_share 0.25
set setup_margin_ps 0
set repair_tns_percent 100             ;# every violating endpoint, as in run R4

# A test case can replace any of the above.
if {[info exists ::env(SETTINGS_OVERRIDE)]} { source $::env(SETTINGS_OVERRIDE) }
