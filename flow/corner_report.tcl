# Setup and hold by corner: worst slack, total negative slack and failing endpoints

proc corner_slack {corner delay} {
  set worst [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  set worst [expr {$worst eq "" ? "-" : [format %.3f [get_property $worst slack]]}]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  return [list $worst [format %.3f $total] $failing]
}

proc corner_report {file title} {
  set out [open $file w]
  puts $out "# $title, times in ns"
  puts $out "corner check worst_slack tns failing_endpoints"
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      puts $out "$corner $check [join [corner_slack $corner $delay] { }]"
    }
  }
  close $out
}
