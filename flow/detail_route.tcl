# Detailed routing and fill cells, with the router's check and the extracted timing of the route

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corner_report.tcl
set clock_tree_built 1
load_stage 5_1_global_route {slow fast}
tool_setup
set_propagated_clock [all_clocks]

route_in_time $route_time_limit -output_drc $report_dir/route_drc.rpt -verbose 1
save_stage 5_2_route

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Router markers, open wiring and antennas on the filled layout
route_check -output_drc $report_dir/route_drc_final.rpt -verbose 0
set handle [open $report_dir/route_drc_final.rpt]
set router_violations [regexp -all {violation type:} [read $handle]]
close $handle
set wiring_faults [check_wiring]
set antenna_violations [check_antennas -report_file $report_dir/antennas.txt]
set record [open $report_dir/route.txt w]
puts $record "router_violations $router_violations"
puts $record "wiring_faults $wiring_faults"
puts $record "antenna_violations $antenna_violations"
close $record

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 5_3_fill

# Extracted timing and the clock trees on routed wires
extract_for_timer $::env(FLOW_RCX)
corner_report $report_dir/timing_route.txt "Routed, extracted wires"
report_checks -path_delay max -scenes slow -group_path_count $report_paths -sort_by_slack -digits 3 \
  > $report_dir/timing_route_setup.txt
report_checks -path_delay min -scenes fast -group_path_count $report_paths -sort_by_slack -digits 3 \
  > $report_dir/timing_route_hold.txt
source [file dirname [info script]]/clock_arrival.tcl
set clock_report $report_dir/clock_tree_route.txt
source [file dirname [info script]]/clock_report.tcl
