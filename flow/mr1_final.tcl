# Metal revision 1: the spliced DEF as the final database, with the router's check, wiring, antennas and timing

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corner_report.tcl
set clock_tree_built 1
set loaded_corners "slow fast"
define_corners slow fast
foreach lib $::env(FLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_LIBS_FAST) {
  read_liberty -corner fast $lib
}
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $flow_dir/6_2_spliced.def
read_constraints
set_routing_layers -signal $signal_layers
tool_setup
set_propagated_clock [all_clocks]

# Router markers, open wiring and antennas
route_check -output_drc $report_dir/route_drc_final.rpt -verbose 0
set handle [open $report_dir/route_drc_final.rpt]
set router_violations [regexp -all {violation type:} [read $handle]]
close $handle
set wiring_faults [check_wiring]
set antenna_violations [check_antennas -report_file $report_dir/antennas.txt]
set record [open $report_dir/final.txt w]
puts $record "router_violations $router_violations"
puts $record "wiring_faults $wiring_faults"
puts $record "antenna_violations $antenna_violations"
close $record

save_stage 6_final
write_verilog $flow_dir/6_final.v

# Extracted timing
extract_for_timer $::env(FLOW_RCX)
corner_report $report_dir/timing_final.txt "Metal revision 1, extracted wires"
report_checks -path_delay max -scenes slow -group_path_count $report_paths -sort_by_slack -digits 3 \
  > $report_dir/timing_final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count $report_paths -sort_by_slack -digits 3 \
  > $report_dir/timing_final_hold.txt
foreach net [get_nets eco_*] {
  report_net -digits 3 $net >> $report_dir/eco_nets.txt
}
report_checks -path_delay max -scenes slow -through [get_nets eco_*] -group_path_count 10 -digits 3 \
  > $report_dir/timing_eco_setup.txt
report_checks -path_delay min -scenes fast -through [get_nets eco_*] -group_path_count 10 -digits 3 \
  > $report_dir/timing_eco_hold.txt
