# Further detailed-route calls
# The router can stop with a few violations where a net must enter between two SRAM pins. A
# further call that starts from the same wires repeats them, so the wires of every net that a
# violation names are removed first and those nets are routed again on their guides. Up to
# three such calls run while the report still lists a violation.

proc route_violation_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    }
  }
  close $handle
  return [lsort -unique $nets]
}

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
for {set call 1} {$call <= 3} {incr call} {
  set names [route_violation_nets $drc_report]
  if {[llength $names] == 0} {
    break
  }
  puts "detailed route, further call $call: rerouting [join $names { }]"
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$::all_args
}
