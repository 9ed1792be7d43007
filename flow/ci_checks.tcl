source flow/load.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build_dir/4_1_global_place.odb"}]
read_libraries
read_db $database

set block [ord::get_db_block]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "ci_checks: FAIL $message"
}

# CONSTRAINTS
# Each SDC is read with every warning turned into an error, so a name that matches nothing
# fails here. The shift constraints are read for their names only, in a session of their own.
if {[info exists ::env(CHECK_SDC)]} {
  if {[catch {read_constraints $::env(CHECK_SDC)} message]} { fail $message }
  if {[llength $failures]} { error "ci_checks: [llength $failures] failures" }
  puts "ci_checks: PASS $::env(CHECK_SDC)"
  exit
}
if {[catch {read_constraints $func_sdc} message]} { fail $message }
set_rc
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
utl::teeStringBegin
check_setup -verbose
report_checks -unconstrained -path_delay max -group_path_count 1 -format end
set log [utl::teeStringEnd]
foreach line [split $log \n] {
  if {[regexp {^Warning: There (is|are) \d+} $line]} { fail "check_setup: $line" }
}
if {[regexp {\(unconstrained\)} $log]} { fail "report_checks finds unconstrained paths" }

# MACROS
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set tracks [$block findTrackGrid [$tech findLayer M4]]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not FIRM"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
  # every signal pin on an M4 track
  set rows [$tracks getGridY]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[lsearch -integer -sorted $rows $center] < 0} {
      fail "macro $name pin [[$iterm getMTerm] getName] at y $center is off the M4 tracks"
      break
    }
  }
}
if {[llength $macros] != 12} { fail "[llength $macros] macros, not 12" }
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLIES
set missing 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {[incr missing] <= 20} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected" }
    }
  }
}
if {$missing > 20} { fail "$missing supply pins in all are not on the grid's nets" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "check_power_grid $net: $message" }
}

if {[llength $failures]} { error "ci_checks: [llength $failures] failures" }
puts "ci_checks: PASS"
