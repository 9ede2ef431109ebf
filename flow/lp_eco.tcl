# ECO on the routed database of the low-power layouts, second part: the drive into the SRAMs, setup and
# electrical repair, then the changed nets routed again, fill, and the final database, DEF and netlist

source [file dirname [info script]]/lp_settings.tcl
source [file dirname [info script]]/lp_sram_inputs.tcl
source [file dirname [info script]]/corner_report.tcl
source [file dirname [info script]]/eco_cells.tcl
set clock_tree_built 1
load_stage 6_1_hold {slow fast}
tool_setup
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Repair on the extracted routes
# The nets of the first part's hold cells have no wires yet, so the extraction keeps its result despite
# those opens, and they count without wire load. The timer takes the result by SPEF.
extract_with_open_nets $::env(FLOW_RCX)
write_spef $flow_dir/6_2_eco_in.spef
read_spef -corner slow $flow_dir/6_2_eco_in.spef
read_spef -corner fast $flow_dir/6_2_eco_in.spef
set before [cell_masters]
size_sram_input_cones $block
mend_sram_input_slews $block $sram_input_slew_aim $sram_input_slew_aim 4
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
place_changed_cells $before

# Routing of the changed nets
# Global routing gives every net a guide, and the router keeps the sound wires already drawn.
global_route -allow_congestion -congestion_report_file $report_dir/congestion_eco.rpt
route_in_time $route_time_limit -output_drc $report_dir/route_drc_eco.rpt -verbose 1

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
set record [open $report_dir/final.txt w]
puts $record "router_violations $router_violations"
puts $record "wiring_faults $wiring_faults"
puts $record "antenna_violations $antenna_violations"
close $record

save_stage 6_final
write_verilog $flow_dir/6_final.v

# Extracted timing and the clock trees on the final wires
extract_for_timer $::env(FLOW_RCX)
corner_report $report_dir/timing_final.txt "Final, extracted wires"
report_checks -path_delay max -scenes slow -group_path_count $report_paths -sort_by_slack -digits 3 \
  > $report_dir/timing_final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count $report_paths -sort_by_slack -digits 3 \
  > $report_dir/timing_final_hold.txt
source [file dirname [info script]]/clock_arrival.tcl
set clock_report $report_dir/clock_tree_final.txt
source [file dirname [info script]]/clock_report.tcl
