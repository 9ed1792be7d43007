source flow/load.tcl
read_libraries 1
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $flow_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_height / $aspect_ratio}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO QUERIES
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  return [[$iterm getNet] getName]
}
proc parent_of {inst} { return [join [lrange [split [$inst getName] .] 0 end-1] .] }

set group_store [macros_of fakeram7_64x256]
set payload [macros_of fakeram7_128x64]
set metadata [macros_of fakeram7_256x32]
if {[llength $group_store] != 2 || [llength $payload] != 8 || [llength $metadata] != 2} {
  error "floorplan: expected 2 group store, 8 payload and 2 metadata macros"
}

# Each payload bank is the four macros under one wrapper instance. Within it, the two macros
# that take the same write data hold the same bits at both depths, so they face each other
# across the bank's channel and the depth mux between them sees equal bits at equal heights.
set banks {}
foreach inst $payload { dict lappend banks [parent_of $inst] $inst }
if {[dict size $banks] != 2} { error "floorplan: payload macros are not under two bank wrappers" }
set bank_layouts {}
foreach bank [lsort [dict keys $banks]] {
  set pairs {}
  foreach inst [dict get $banks $bank] { dict lappend pairs [net_of $inst {wd_in[0]}] $inst }
  if {[dict size $pairs] != 2} { error "floorplan: $bank does not split into two depth pairs" }
  set rows_of_bank {}
  foreach key [dict keys $pairs] {
    lappend rows_of_bank [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $pairs $key]]
  }
  dict set bank_layouts $bank [lsort -command {apply {{a b} {
    string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $rows_of_bank]
}

# A metadata bank goes with the payload bank that shares its address.
set metadata_of {}
foreach meta $metadata {
  set address [net_of $meta {addr_in[0]}]
  set owner ""
  dict for {bank pairs} $bank_layouts {
    if {[net_of [lindex $pairs 0 0] {addr_in[0]}] eq $address} { set owner $bank }
  }
  if {$owner eq "" || [dict exists $metadata_of $owner]} {
    set owner [lindex [lsort [dict keys $bank_layouts]] [lsearch $metadata $meta]]
  }
  dict set metadata_of $owner $meta
}

# MACRO PLACEMENT
# fakeram pins all lie on the macro's west edge. MY turns them east.
set x0 $core_margin_x
set y0 $core_margin_y
set store_channel 15.0
set bank_channel 10.0
set metadata_channel 12.0
# A macro stacked on another keeps a gap of four M4 pitches, so its pins stay on their tracks. Abutted,
# the wire into the upper macro's lowest pin broke M4's spacing to the lower macro (five markers in R17).
set stack_gap 0.192
proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  return [list [um [$box xMax]] [um [$box yMax]]]
}
proc width_of {inst} { return [um [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [um [[$inst getMaster] getHeight]] }

# group store against the west edge from the south, pins east
set y $y0
foreach inst $group_store {
  lassign [place $inst $x0 $y MY] store_east top
  set y [expr {$top + $stack_gap}]
}

# payload bank 0, its metadata bank pins east; metadata bank 1 pins west, then payload bank 1
lassign [lsort [dict keys $bank_layouts]] bank_west bank_east
set x [expr {$store_east + $store_channel}]
set channels [list [list $store_east $x]]
foreach bank [list $bank_west $bank_east] {
  if {$bank eq $bank_east} {
    set meta [dict get $metadata_of $bank]
    set start [expr {$x + $metadata_channel}]
    lappend channels [list $x $start]
    lassign [place $meta $start $y0 R0] x
  }
  set column_west $x
  set column_east [expr {$x + [width_of [lindex [dict get $bank_layouts $bank] 0 0]] + $bank_channel}]
  set y $y0
  foreach pair [dict get $bank_layouts $bank] {
    lassign $pair lower upper
    lassign [place $lower $column_west $y MY] channel_west
    lassign [place $upper $column_east $y R0] x top
    set y [expr {$top + $stack_gap}]
  }
  lappend channels [list $channel_west $column_east]
  if {$bank eq $bank_west} {
    lassign [place [dict get $metadata_of $bank] $x $y0 MY] x
  }
}

# HALOS AND CHANNELS
# Rows are cut within the halo by tapcell. The channels keep half their area free for the
# depth muxes' buffers and the hold buffers that the macro inputs will need.
foreach inst [concat $group_store $payload $metadata] {
  odb::dbBox_create $inst [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
}
set bank_top [expr {$y0 + 2 * [height_of [lindex $payload 0]] + $stack_gap}]
foreach channel $channels {
  lassign $channel west east
  set blockage [odb::dbBlockage_create $block [dbu $west] [dbu $y0] [dbu $east] [dbu $bank_top]]
  $blockage setMaxDensity 50
}

# PINS
proc ports_of {prefix} {
  set scalars {}
  set bits {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[string first $prefix $name] != 0} continue
    if {[regexp {\[(\d+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    } else {
      lappend scalars $name
    }
  }
  return [concat [lsort $scalars] [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]]
}
proc on_track {layer position} {
  set grid [[$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
  set target [dbu $position]
  set best [lindex $grid 0]
  foreach x $grid {
    if {abs($x - $target) < abs($best - $target)} { set best $x }
  }
  return [um $best]
}
proc on_row_track {layer position} {
  set grid [[$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
  set target [dbu $position]
  set best [lindex $grid 0]
  foreach y $grid {
    if {abs($y - $target) < abs($best - $target)} { set best $y }
  }
  return [um $best]
}

# north edge, west to east in proportion to each group's count
set north {}
foreach prefix $north_groups { lappend north [ports_of $prefix] }
set total [llength [concat {*}$north]]
set span_west [expr {$x0 + 1.0}]
set span [expr {$core_width - 2.0}]
set index 0
set start $span_west
foreach names $north {
  set width [expr {$span * [llength $names] / $total}]
  set pitch [expr {$width / [llength $names]}]
  set x [expr {$start + $pitch / 2}]
  foreach name $names {
    set layer [lindex $north_layers [expr {$index % 2}]]
    set size [expr {$layer eq "M5" ? 0.024 : 0.032}]
    place_pin -pin_name $name -layer $layer -location [list [on_track $layer $x] $die_height] \
      -pin_size [list $size 0.4] -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr index
  }
  set start [expr {$start + $width}]
}

# west edge: clocks and resets at mid-height, register port above, scan below
proc place_west {names y step} {
  set index 0
  foreach name $names {
    set layer [lindex $::west_layers [expr {$index % 2}]]
    set size [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_pin -pin_name $name -layer $layer -location [list 0 [on_row_track $layer $y]] \
      -pin_size [list 0.4 $size] -force_to_die_boundary
    set y [expr {$y + $step}]
    incr index
  }
}
set middle [expr {$die_height / 2}]
set upper [concat {cfg_clk cfg_rst_n} [ports_of csr_]]
set west_pitch [expr {min(0.96, ($middle - 6.0) / [llength $upper])}]
place_west {clk rst_n} $middle $west_pitch
place_west $upper [expr {$middle + 3.0}] $west_pitch
place_west [ports_of scan_] [expr {$middle - 3.0}] [expr {-$west_pitch}]

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} { error "floorplan: port [$bterm getName] has no place" }
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPORTS
set report [open $report_dir/floorplan.txt w]
puts $report [format "cell area (synthesis)  %10.1f um2" $cell_area]
puts $report [format "macro area             %10.1f um2" $macro_area]
puts $report [format "core                   %10.2f x %.2f um" $core_width $core_height]
puts $report [format "die                    %10.2f x %.2f um" $die_width $die_height]
puts $report [format "utilization            %10.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst [concat $group_store $payload $metadata] {
  set box [$inst getBBox]
  puts $report [format "%-40s %-16s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $report

write_db $build_dir/2_floorplan.odb
