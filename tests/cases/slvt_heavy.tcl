# Writes a copy of a database in which three cells in ten are swapped to their SLVT twins, so the
# SLVT share lies above the limit.
source flow/settings.tcl
set source $::env(CASE_SOURCE)
set target $::env(CASE_TARGET)
read_db $source
set block [ord::get_db_block]
set db [ord::get_db]

set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  # The tree's cells are marked do-not-touch, which swapMaster refuses (run R14).
  if {[$inst isDoNotTouch]} continue
  if {[incr index] % 10 >= 3} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
if {$swapped == 0} { error "slvt_heavy: no cell swapped in $source" }
puts "slvt_heavy: $swapped cells swapped to SLVT"
write_db $target
