# Global routing, timing repair on its wires, and antenna repair

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corner_report.tcl
set clock_tree_built 1
load_stage 4_2_cts_repair {slow fast}
tool_setup
set_propagated_clock [all_clocks]

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
corner_report $report_dir/timing_grt_first.txt "First global route, estimated wires"

# Repair on routed wires
# Setup is repaired where the routes cost it, and hold again at the fast corner, since the routes
# lengthen the early paths less than the late ones.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# Antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
check_antennas -report_file $report_dir/antennas_grt.txt

estimate_parasitics -global_routing
save_stage 5_1_global_route
corner_report $report_dir/timing_grt.txt "Global route, estimated wires"
