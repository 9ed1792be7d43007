source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build_dir/6_final.odb"}]
if {![file exists $database]} { error "slvt_share: $database is missing" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "slvt_share: $database holds no block" }

# CELL COUNT
# Macros and the physical-only cells (taps, fill, decap, end caps) are left out.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} { error "slvt_share: no standard cells in $database" }

set share [expr {100.0 * $slvt / $cells}]
set limit [expr {100.0 * $slvt_max_share}]
puts [format "slvt_share: %s, %d SLVT of %d standard cells" $database $slvt $cells]
puts [format "FIGURE slvt_pct %.2f" $share]
if {$share > $limit} {
  puts [format "slvt_share: FAIL SLVT is %.2f%% of the cells, above the limit of %.0f%%" $share $limit]
  exit 1
}
puts [format "slvt_share: PASS SLVT is %.2f%% of the cells, limit %.0f%%" $share $limit]
