# Writes a copy of a netlist in which two neighbouring scan stages trade places (A, B becomes B, A).
# The chain keeps its length, so only a check of every stage finds it.
lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

# SCAN FLOPS
set pattern {SDFHx\d+_ASAP7_75t_\w+\s+(\\\S+ |\S+)\s*\(([^;]*)\);}
set by_input {}
set flops {}
foreach {whole name pins} [regexp -all -inline -indices $pattern $text] {
  set body [string range $text {*}$pins]
  if {![regexp {\.SI\(([^()]+)\)} $body -> si] || ![regexp {\.QN\(([^()]+)\)} $body -> qn]} continue
  set entry [list [string trim [string range $text {*}$name]] [string trim $si] [string trim $qn] $pins]
  lappend flops $entry
  dict set by_input [string trim $si] $entry
}
if {[llength $flops] < 3} { error "fewer than three scan flops in $source" }

# A STAGE PAIR
# A feeds B directly, B feeds C directly, and A takes its SI from another flop.
set outputs [lmap entry $flops {lindex $entry 2}]
set pair {}
foreach a $flops {
  lassign $a a_name a_si a_qn
  if {$a_si ni $outputs || ![dict exists $by_input $a_qn]} continue
  set b [dict get $by_input $a_qn]
  if {![dict exists $by_input [lindex $b 2]]} continue
  set pair [list $a $b [dict get $by_input [lindex $b 2]]]
  break
}
if {![llength $pair]} { error "no three flops in a row in $source" }
lassign $pair a b c

# REWIRING
# B takes A's input, A takes B's output and C takes A's output. Edits go from the end of the
# text so that earlier offsets stay valid.
set edits [list [list $b [lindex $a 1]] [list $a [lindex $b 2]] [list $c [lindex $a 2]]]
foreach edit [lsort -integer -decreasing -index 0 [lmap item $edits {list [lindex [lindex $item 0] 3 0] {*}$item}]] {
  lassign $edit start entry net
  lassign [lindex $entry 3] first last
  set body [string range $text $first $last]
  regsub {\.SI\([^()]+\)} $body ".SI($net)" body
  set text [string replace $text $first $last $body]
}
set handle [open $target w]
puts -nonewline $handle $text
close $handle
puts "scan_swapped_stages: [lindex $a 0] and [lindex $b 0] trade places ahead of [lindex $c 0]"
