# Ties, designed trees, design repair, detailed placement and the placed timing report of the low-power layouts

source [file dirname [info script]]/lp_settings.tcl
source [file dirname [info script]]/lp_trees.tcl
source [file dirname [info script]]/lp_sram_inputs.tcl
load_stage 2_2_scan_stitch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
keep_netlist_logic

# Ties
# Registers without a reset have RESET_B tied high. A tie cell per load takes the tie nets out of repair,
# which else buffers them like data, and repair then merges the ties that stand close.
repair_tie_fanout

# Designed trees for the resets, scan enable and test mode
# Repair leaves them as built, since it would else buffer their nets again for slew on its own terms.
build_designed_trees $block $report_dir/designed_trees.tsv
hold_trees
detailed_placement

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# SRAM inputs
size_sram_input_cones $block
detailed_placement

# Setup repair on placed wires, with a margin for what routing adds
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
save_stage 3_detail_place
write_verilog $flow_dir/3_detail_place.v

source [file dirname [info script]]/timing_report.tcl
