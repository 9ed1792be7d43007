# Writes a copy of a database in which the first payload macro has lost its clock, so none of its
# paths is timed.
source flow/settings.tcl
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

set found 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  [$inst findITerm clk] disconnect
  puts "read_path_unclocked_macro: [$inst getName]/clk disconnected"
  set found 1
  break
}
if {!$found} { error "read_path_unclocked_macro: no fakeram7_128x64 in $::env(CASE_SOURCE)" }
write_db $::env(CASE_TARGET)
