# ECO on the routed database, first part: hold at the fast corner, ports included

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_cells.tcl
set clock_tree_built 1

# Fast corner alone
# With both corners loaded the port budgets take a clock arrival that mixes them, so the two-corner
# stages leave port hold alone. Here the fast corner is the only one, as in sign-off.
foreach lib $::env(FLOW_LIBS_FAST) {
  read_liberty $lib
}
read_db $flow_dir/5_3_fill.odb
read_constraints
set_routing_layers -signal $signal_layers
tool_setup
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The timer takes the extracted routes by SPEF.
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $flow_dir/6_1_hold_in.spef
read_spef $flow_dir/6_1_hold_in.spef
remove_fillers
set before [cell_masters]
repair_timing -hold -hold_margin $eco_hold_margin
place_changed_cells $before
save_stage 6_1_hold
