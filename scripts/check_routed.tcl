# Nets of a routed database that have more than one pin and no wire

read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

set checked 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} continue
  incr checked
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

if {$checked == 0} {
  puts "routed FAIL  no net with two pins or more in $::env(ROUTED_DB)"
  exit 1
}
if {[llength $unrouted] > 0} {
  puts "routed FAIL  [llength $unrouted] of $checked nets have no wire: [join [lrange $unrouted 0 9] {, }]"
  exit 1
}
puts "routed PASS  $checked nets with two pins or more, every one wired"
