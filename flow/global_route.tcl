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

# The centre channels are short of upright tracks, so the routes are kept with their overflow and
# the overflow is recorded; detailed routing then has to resolve it.
proc route_globally {} {
  global_route -allow_congestion -congestion_report_file $::report_dir/congestion.rpt -verbose
  estimate_parasitics -global_routing
}
route_globally

# Port budgets on routed clock wires
# The constraints are read again, so that the register taken as the mean clock arrival is chosen on
# the routed tree and not on the placed one, where some clock wires were shorter.
read_constraints
set_propagated_clock [all_clocks]
corner_report $report_dir/timing_grt_first.txt "First global route, estimated wires"

# Repair on routed wires
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
route_globally

# Antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_connect
route_globally

# Hold once more, on the last routes
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
route_globally
check_antennas -report_file $report_dir/antennas_grt.txt

save_stage 5_1_global_route
corner_report $report_dir/timing_grt.txt "Global route, estimated wires"
