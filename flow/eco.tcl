source flow/load.tcl
source flow/backend.tcl

# VT SWAPS ON THE WRITTEN DATABASE
# Extraction rewrites every net's wire in memory, in an order of its own and without the router's patches:
# R22's 7_eco.def, written after extraction, was half the size of 6_final.def, and sign-off's DRC found
# 27,586 V1.M2.EN.2 and 2,096 corner-spacing markers in it, with 16 shapes missing from the GDS. The
# stage therefore writes its database before extraction and never after it. The Vt swaps that setup
# needs on the new extraction are applied by this session of their own to that written database, from
# the list that the stage leaves; a swap changes no wire.
if {[info exists ::env(ECO_SWAPS)]} {
  load_stage $build_dir/7_eco.odb
  set block [ord::get_db_block]
  set handle [open $::env(ECO_SWAPS)]
  set swaps [split [string trim [read $handle]] \n]
  close $handle
  foreach swap $swaps {
    lassign $swap inst_name master_name
    set inst [$block findInst $inst_name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "eco: the swap '$swap' names no cell or no master" }
    $inst swapMaster $master
    if {[[$inst getMaster] getName] ne $master_name} { error "eco: $inst_name did not become $master_name" }
  }
  set unrouted [unrouted_nets]
  if {$unrouted} { error "eco: $unrouted nets without wires after the swaps" }
  write_db $build_dir/7_eco.odb
  write_def $build_dir/7_eco.def
  write_verilog -remove_cells [physical_only_masters] $build_dir/7_eco.v
  puts "eco: [llength $swaps] Vt swaps applied to the database written before extraction"
  exit
}

load_stage [stage_input 6_final.odb]
apply_rc
read_flow_constraints
restrict_cells
keep_tree
set_layers

# Clock gates are left free: their enable and test pins are data loads that slew and hold repair must be
# able to buffer, and repair_design stops with RSZ-3006 at a kept load (run R17). Every ICG master is
# barred, so repair can't resize them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { $inst setDoNotTouch 0 }
}

set block [ord::get_db_block]

# PARASITICS
# Sign-off reads 7_eco.odb. Its extraction serves only where that database is this final database
# unchanged: 7_eco.odb written after 6_final.odb by an ECO that changed no cell and rerouted no net, and
# the extraction written after 7_eco.odb. Otherwise the final stage's extraction serves. (Run R22's
# first ECO rerun read a sign-off extraction of an ECO'd database, on whose hold buffers and rerouted
# nets this database has other nets.)
proc signoff_extraction_matches {} {
  global build_dir report_dir
  set eco_odb $build_dir/7_eco.odb
  if {![file exists $eco_odb] || [file mtime $eco_odb] <= [file mtime $build_dir/6_final.odb]} { return 0 }
  if {![file exists $report_dir/eco.txt]} { return 0 }
  set handle [open $report_dir/eco.txt]
  set text [read $handle]
  close $handle
  if {![regexp -line {^changed_cells\s+(\d+)$} $text -> changed]} { return 0 }
  if {![regexp -line {^rerouted_nets\s+(\d+)$} $text -> rerouted]} { return 0 }
  return [expr {$changed == 0 && $rerouted == 0}]
}
set signoff_extraction_usable [signoff_extraction_matches]
foreach corner $corners {
  set process [dict get $corner_process $corner]
  set found [glob -nocomplain build/signoff/$design/parasitics/*$process*.spef]
  set spef $build_dir/6_final.spef
  if {$signoff_extraction_usable && [llength $found] == 1
      && [file mtime [lindex $found 0]] > [file mtime $build_dir/7_eco.odb]} {
    set spef [lindex $found 0]
  }
  if {![file exists $spef]} { error "eco: no parasitics for $corner" }
  puts "eco: $corner corner reads $spef"
  read_spef -corner $corner $spef
  dict set spef_in $corner $spef
}
stage_report eco_before

set violations {}
foreach corner $corners {
  if {[sta::worst_slack -scene $corner -max] < 0} { lappend violations "setup at $corner" }
  if {[sta::worst_slack -scene $corner -min] < 0} { lappend violations "hold at $corner" }
}
# Slews over the Liberty limit at either corner, on the same parasitics.
if {[sta::max_slew_check_slack] < 0} { lappend violations "slew" }

# A cell and its other Vt flavours have the same size, pins and obstructions in the platform's LEFs
# (only the implant layers differ), so a Vt swap in place changes no wire.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} name
  return $name
}

# Setup is repaired by Vt swap alone, which needs no routing. Repair reads the swapped cells' nets
# without wires (EST-0027), so every round reads the extracted parasitics again before it is judged.
# Sizing in place of it met setup on paper in run R18 and missed by 31.6 ps after the reroute, where an
# upsized buffer loaded a 90 um wire.
proc swap_vt_for_setup {spef_files} {
  for {set round 1} {$round <= 3} {incr round} {
    set slack [sta::worst_slack -scene slow -max]
    if {$slack >= 0} break
    puts "eco: Vt swap round $round from setup [time_ps $slack] ps"
    repair_timing -setup -setup_margin $::eco_setup_margin_ps -sequence vt_swap -verbose
    dict for {corner spef} $spef_files { read_spef -corner $corner $spef }
  }
  puts "eco: setup [time_ps [sta::worst_slack -scene slow -max]] ps after Vt swap"
}

# On the routed database after the reroute, setup is repaired by replace_cell along the worst path, not
# by repair_timing: each of repair_timing's trial swaps marks the cell's nets dirty for the global router
# (odb's swapMaster callback), and the detailed wires of 47 such nets were gone after it, with and
# without an incremental global route around it (run R22). replace_cell on the same database kept every
# wire. Each step swaps, to SLVT, the one LVT cell on the worst path that raises that path's endpoint
# the most; a step that raises nothing ends the repair. Swapped targets follow restrict_cells' list.
set vt_swap_barred [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFASRHQN* DFFL* DHL* DLL*} \
  $pin_access_dont_use]

proc faster_flavour {master} {
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return "" }
  set name ${base}_ASAP7_75t_SL
  foreach pattern $::vt_swap_barred {
    if {[string match $pattern $name]} { return "" }
  }
  if {![llength [get_lib_cells -quiet */$name]]} { return "" }
  return $name
}

proc endpoint_slack {name} {
  if {[string first / $name] >= 0} { set object [get_pins $name] } else { set object [get_ports $name] }
  set ends [find_timing_paths -to $object -path_delay max -group_path_count 1]
  if {![llength $ends]} { error "eco: no path to $name" }
  return [[lindex $ends 0] slack]
}

proc swap_vt_on_worst_paths {margin_ps limit} {
  set block [ord::get_db_block]
  set swaps 0
  set done {}
  while {$swaps < $limit} {
    set worst [sta::worst_slack -scene slow -max]
    if {[time_ps $worst] >= $margin_ps} break
    # A path end is freed by the next find_timing_paths: its figures are read first. The path's pins run
    # from the endpoint back to the clock's source. A path end's slack is in seconds, worst_slack's in ps.
    set end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set path_slack [$end slack]
    set pin_names {}
    foreach pin [[$end path] pins] { lappend pin_names [get_full_name $pin] }
    set endpoint [lindex $pin_names 0]
    set before [endpoint_slack $endpoint]
    if {abs($before - $path_slack) > 1e-13} {
      error "eco: $endpoint reads [expr {$before * 1e12}] ps, its path [expr {$path_slack * 1e12}] ps"
    }
    set candidates {}
    foreach name $pin_names {
      if {![regexp {^(.*)/[^/]+$} $name -> inst_name]} continue
      if {$inst_name in $candidates} continue
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
      if {[faster_flavour [[$inst getMaster] getName]] eq ""} continue
      lappend candidates $inst_name
    }
    set best ""
    set best_slack $before
    foreach inst_name $candidates {
      set master [[[$block findInst $inst_name] getMaster] getName]
      replace_cell $inst_name [faster_flavour $master]
      set slack [endpoint_slack $endpoint]
      replace_cell $inst_name $master
      if {$slack > $best_slack + 1e-13} {
        set best $inst_name
        set best_slack $slack
      }
    }
    if {$best eq ""} {
      puts "eco: no swap on the path to $endpoint raises it, at [time_ps $worst] ps"
      break
    }
    set master [[[$block findInst $best] getMaster] getName]
    replace_cell $best [faster_flavour $master]
    lappend done [list $best [faster_flavour $master]]
    incr swaps
    puts "eco: swap $swaps $best $master, $endpoint [time_ps [expr {$before * 1e12}]] ->\
      [time_ps [expr {$best_slack * 1e12}]] ps"
  }
  puts "eco: $swaps cells swapped to SLVT on the worst paths, setup [time_ps [sta::worst_slack -scene slow -max]] ps"
  return $done
}

# Pins of every signal net, to find the nets that repair connected anew.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc write_outputs {} {
  global build_dir
  write_db $build_dir/7_eco.odb
  write_def $build_dir/7_eco.def
  write_verilog -remove_cells [physical_only_masters] $build_dir/7_eco.v
  write_sdc -no_timestamp $build_dir/7_eco.sdc
}

# An ECO's routing runs the router again over the whole design, which cost a good part of a first pass
# while the router left thousands of violations (record R9), and the wires around any violation change
# again when it is cleared. Timing is repaired here on a route that the router left with at most 100
# violations (R17's route went from 97 to 6 in one pass of 4 min); otherwise the final database goes on
# unchanged and the stage report says why.
set eco_router_limit 100
set eco_setup_margin_ps 5
set handle [open $report_dir/finish.txt]
set finish_report [read $handle]
close $handle
if {![regexp -line {^router_violations\s+(\d+)$} $finish_report -> router_violations]} {
  error "eco: the final stage's report has no router_violations line"
}

if {![llength $violations] || $router_violations > $eco_router_limit} {
  if {[llength $violations]} {
    puts "eco: [join $violations {, }] left unrepaired, since the router left $router_violations violations"
  } else {
    puts "eco: no setup or hold violation at either corner, so the final database goes on unchanged"
  }
  write_outputs
  file copy -force $build_dir/6_final.spef $build_dir/7_eco.spef
  stage_report eco [list changed_cells 0 rerouted_nets 0 unrepaired [llength $violations] router_violations $router_violations]
} else {
  puts "eco: repairing [join $violations {, }]"

  # PLACEMENT AND CONNECTIONS BEFORE
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins_before [net_pins]

  # REPAIR
  remove_fillers
  set_layer_adjustments
  global_route -start_incremental
  # Slews first, with a margin of 10%: here the parasitics are extracted, as the sign-off's are, so
  # the global-route stage's 20% for the estimate's error is not needed (run R10's extracted route had
  # 25 pins up to 7 ps over the limit, 23 of them scan enable pins).
  repair_design -slew_margin 10 -verbose
  # The moves that build a net's tree from its global route stopped with RSZ-0074 on the routed database
  # ("found route to 1 pins, expected 8", run R18, with and without rebuffering).
  swap_vt_for_setup $spef_in
  repair_hold 5

  # Unchanged and Vt-swapped cells are locked, so that only new cells move in legalisation.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[footprint [lindex [dict get $before $name] 0]] ne [footprint [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # WIRES OF TOUCHED NETS
  # A net is routed again when one of its cells is new, resized or moved, and also when its pins changed
  # with no cell of its own changing, as after a pin swap, a clone taking some of its loads or a removed
  # buffer joining two nets.
  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation]]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master x y
      if {[list [footprint $master] $x $y] eq $now} continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  set reconnected 0
  dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    if {![dict exists $touched $name]} { incr reconnected }
    dict set touched $name [$block findNet $name]
  }
  puts "eco: $reconnected nets with changed pins and no changed cell"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"
  # The incremental global route counts the routed wires of every other net against the adjusted
  # capacity, and at 67.7% utilization it stopped with GRT-0116 on 219 nets (run R19). Its overflow
  # is reported and left to the detailed route, whose violations the sign-off's routing check judges.
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco.rpt

  # DETAILED ROUTE
  # On a routed database the router can stop with DRT-1231 on pins of nets that were not touched. Those
  # nets lose their wires too, and the route runs again.
  proc eco_route {options} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {detailed_route {*}$options} message]
      set log [utl::teeStringEnd]
      if {!$failed} return
      set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $log]
      if {![string match *DRT-1231* $message] || ![llength $pins]} { error "eco: detailed route: $message" }
      set nets {}
      foreach {line pin} $pins {
        # The router prints bus brackets escaped, and the database keeps some names that way too.
        set split [string last / $pin]
        set name [string range $pin 0 [expr {$split - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
        if {$inst eq "NULL"} { error "eco: no instance for the pin $pin" }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend nets [$net getName]
      }
      puts "eco: route attempt $attempt stopped on [llength $nets] pins without access, their nets routed again: [join $nets]"
    }
    error "eco: detailed route stopped on pins without access four times"
  }

  # A route that ends with violations is started once more on its own result, at most twice. The
  # router's last passes in run R19's ECO left 13 (shorts and spacings on M2 and M6); a new start on
  # that database checked every tile again and ended with none, in 17 minutes (a probe at twelve
  # threads on R19's ECO database, with the fillers taken out).
  proc eco_route_clean {options} {
    eco_route $options
    for {set again 1} {$again <= 2 && [drt::detailed_route_num_drvs] > 0} {incr again} {
      puts "eco: [drt::detailed_route_num_drvs] router violations left, so the route starts again on its result"
      eco_route $options
    }
  }

  if {[dict size $touched]} {
    set route_options [list -droute_end_iter $droute_end_iter -output_drc $report_dir/eco_drc.rpt -verbose 1]
    eco_route_clean $route_options
    for {set round 0} {$round < 3 && [antenna_repair]} {incr round} {
      eco_route_clean $route_options
    }
    set router_violations [drt::detailed_route_num_drvs]
  }
  set unrouted [unrouted_nets]
  if {$unrouted} { error "eco: $unrouted nets without wires" }

  # FILL AND SUPPLIES
  filler_placement $fill_cells
  check_placement -verbose
  connect_supplies

  # Written before extraction, which rewrites the wires in memory (see VT SWAPS ON THE WRITTEN DATABASE).
  write_outputs
  extract_and_annotate $build_dir/7_eco.spef

  # SETUP ON THE NEW ROUTE
  # The rerouted nets change setup again, and a Vt swap leaves the extraction valid.
  if {[sta::worst_slack -scene slow -max] < 0} {
    set swaps [swap_vt_on_worst_paths $eco_setup_margin_ps 200]
    if {[sta::worst_slack -scene fast -min] < 0} {
      error "eco: hold at fast [time_ps [sta::worst_slack -scene fast -min]] ps after the Vt swap on the new route"
    }
    if {[llength $swaps]} {
      set swap_file $build_dir/7_eco_swaps.txt
      set handle [open $swap_file w]
      puts $handle [join $swaps \n]
      close $handle
      set ::env(ECO_SWAPS) $swap_file
      if {[catch {exec openroad -no_init -exit -threads 8 -log $build_dir/logs/7_eco_swaps.log flow/eco.tcl \
          >@ stdout 2>@ stderr} message]} {
        error "eco: the session that applies the Vt swaps failed: $message"
      }
      unset ::env(ECO_SWAPS)
    }
  }

  # Fill cells are left out of the count, since the filler follows its neighbours' Vt.
  set swapped 0
  set fill_masters [physical_only_masters]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [[$inst getMaster] getName] in $fill_masters} continue
    set master [lindex [dict get $before $name] 0]
    set now [[$inst getMaster] getName]
    if {$master ne $now && [footprint $master] eq [footprint $now]} { incr swapped }
  }
  stage_report eco [list changed_cells $changed vt_swapped_cells $swapped rerouted_nets [dict size $touched] \
    router_violations $router_violations]
}
