# Design repair, detailed placement and the placed timing report

source [file dirname [info script]]/settings.tcl
load_stage 2_2_scan_stitch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slew, capacitance and fanout
# The scan enable and test mode nets are held constant in functional mode, and only a repair that
# includes ports under case analysis buffers them: each reaches every scan flop or clock gate.
estimate_parasitics -placement
repair_design_case_ports

detailed_placement

# Setup repair on placed wires, with a margin for what routing adds
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
save_stage 3_detail_place
write_verilog $flow_dir/3_detail_place.v

source [file dirname [info script]]/timing_report.tcl
