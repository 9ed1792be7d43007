source flow/load.tcl
# The flow's loader asks for eight threads. Own checks run beside the flow and take four.
set_thread_count 4
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach file [concat [list $database $func_sdc] $spef] {
  if {![file exists $file]} { error "read_path_slack: $file is missing" }
}

# DESIGN AT SS
read_libraries
read_db $database
set block [ord::get_db_block]

# A tree is built when no register clock pin hangs on the clock port's own net. The SDC then takes
# the port budgets from the mean arrival and the clocks are propagated.
set clock_net [[$block findBTerm clk] getNet]
set direct_sinks 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] isBlock] == 0 && [[[$iterm getInst] getMaster] isSequential]} {
    incr direct_sinks
  }
}
set clock_tree_built [expr {$direct_sinks == 0}]

# Parasitics go in before the SDC, whose port budgets measure the tree's mean arrival when read.
set_rc
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif {[llength [$clock_net getGuides]] > 0} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
read_constraints $func_sdc
if {$clock_tree_built} { set_propagated_clock [all_clocks] }
puts "read_path_slack: $database, func mode, SS, [expr {$clock_tree_built ? {propagated clocks} : {ideal clocks}}],\
  parasitics from $parasitics"

# MACROS BY LOGICAL ARRAY
# The bank of a payload or metadata macro is the first number in its instance name (banks[1]).
set arrays {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram7_* $master]} continue
  set name [$inst getName]
  set bank ""
  regexp {(\d+)} $name -> bank
  switch -glob -- $master/$bank {
    fakeram7_128x64/? { set array payload_bank$bank }
    fakeram7_256x32/? { set array metadata_bank$bank }
    fakeram7_64x256/* { set array group_store }
    default { error "read_path_slack: $name ($master) belongs to no logical array" }
  }
  dict lappend arrays $array [list $name $master]
}
foreach array {payload_bank0 payload_bank1 metadata_bank0 metadata_bank1 group_store} count {4 4 1 1 2} {
  set found [expr {[dict exists $arrays $array] ? [llength [dict get $arrays $array]] : 0}]
  if {$found != $count} { error "read_path_slack: $array has $found macros, not $count" }
}

# WORST PATHS
# Returns {slack_ps other_end}, or {} when no constrained path is found.
proc worst_path {direction pins} {
  set ends [find_timing_paths $direction $pins -path_delay max -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack -unconstrained]
  set best {}
  foreach end $ends {
    set slack [$end slack]
    if {abs($slack) > 1e20} continue
    set other [expr {$direction eq "-from" ? [$end pin] : [[[$end path] start_path] pin]}]
    if {$best eq "" || $slack < [lindex $best 0]} { set best [list $slack [get_full_name $other]] }
  }
  if {$best eq ""} { return {} }
  return [list [sta::time_sta_ui [lindex $best 0]] [lindex $best 1]]
}

set failures 0
set summary {}
dict for {array macros} $arrays {
  set worst_read {}
  set worst_input {}
  foreach item [lsort -index 0 $macros] {
    lassign $item name master
    set cell [get_cells -quiet [string map {\\ {}} $name]]
    if {$cell eq ""} { set cell [get_cells -quiet $name] }
    if {$cell eq ""} { error "read_path_slack: the timer does not find $name" }
    set clock_pins [get_pins -of_objects $cell -filter "name == clk"]
    set input_pins [get_pins -of_objects $cell -filter "direction == input && name != clk"]
    set read [worst_path -from $clock_pins]
    set input [worst_path -to $input_pins]
    foreach {kind result} [list read $read input $input] {
      if {$result eq ""} {
        puts "read_path_slack: FAIL [string map {\\ {}} $name] has no timed $kind path"
        incr failures
      }
    }
    if {$read eq "" || $input eq ""} continue
    puts [format "macro %-44s %-16s read %8.1f ps to %-56s input %8.1f ps from %s" \
      [string map {\\ {}} $name] $master [lindex $read 0] [lindex $read 1] [lindex $input 0] [lindex $input 1]]
    if {$worst_read eq "" || [lindex $read 0] < $worst_read} { set worst_read [lindex $read 0] }
    if {$worst_input eq "" || [lindex $input 0] < $worst_input} { set worst_input [lindex $input 0] }
  }
  if {$worst_read ne "" && $worst_input ne ""} { dict set summary $array [list $worst_read $worst_input] }
}

# SUMMARY
# Negative slack is reported here and judged by sign-off, not by this script.
foreach array {payload_bank0 payload_bank1 metadata_bank0 metadata_bank1 group_store} {
  if {![dict exists $summary $array]} continue
  lassign [dict get $summary $array] read input
  puts [format "array %-16s %2d macros  read path %8.1f ps  inputs %8.1f ps" \
    $array [llength [dict get $arrays $array]] $read $input]
  puts [format "FIGURE read_path_slack_ps_%s %.1f" $array $read]
  puts [format "FIGURE macro_input_slack_ps_%s %.1f" $array $input]
}
if {$failures} {
  puts "read_path_slack: FAIL $failures macro paths untimed"
  exit 1
}
puts "read_path_slack: PASS every macro has timed read and input paths"
