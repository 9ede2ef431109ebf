# Placed timing at the slow corner, on estimated wires and ideal clocks

estimate_parasitics -placement

# Sign-off margins of the specification: 5% on-chip variation on cells and nets, 0.33 ns of setup
# uncertainty. The functional constraints state the same values; they are set here again so that the
# report holds them whatever the constraints file does.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_clock_uncertainty -setup 0.33 [all_clocks]

proc group_slack {group} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq ""} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

set summary [open $report_dir/timing.txt w]
puts $summary "# Placed setup timing, slow corner 1.08 V 125 C, ideal clocks, times in ns"
puts $summary "group worst_slack tns failing_endpoints"
foreach clock [all_clocks] {
  set group [get_name $clock]
  lassign [group_slack $group] worst total failing
  if {$worst eq ""} { continue }
  puts $summary [format "%s %.3f %.3f %d" $group $worst $total $failing]
}
puts $summary [format "design %.3f %.3f -" [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $summary

report_checks -path_delay max -group_path_count $report_paths -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/timing_paths.txt
report_checks -path_delay max -path_group clk -group_path_count $report_paths -format end -digits 3 \
  > $report_dir/timing_clk_ends.txt
