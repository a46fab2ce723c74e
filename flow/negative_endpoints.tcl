# Every endpoint below zero at both delays, worst first

# The flow-slack check holds a pending row to the endpoints that it names. The count line comes
# first, so that a cut report shows.
proc report_negative_endpoints {delay} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack] {
    set slack [get_property $path slack]
    set name [get_full_name [get_property $path endpoint]]
    if {$slack < 0 && (![dict exists $ends $name] || $slack < [dict get $ends $name])} {
      dict set ends $name $slack
    }
  }
  puts "negative_endpoints $delay [dict size $ends]"
  foreach {name slack} [lsort -stride 2 -index 1 -real $ends] {
    puts [format "negative_endpoint %s %.2f %s" $delay $slack $name]
  }
}

report_negative_endpoints max
report_negative_endpoints min
