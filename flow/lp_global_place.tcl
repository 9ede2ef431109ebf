# Global placement of the low-power layouts, then the scan chains by location

source [file dirname [info script]]/lp_settings.tcl
load_stage 1_3_grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port buffers
# Every port that switches gets a buffer at its pin; test_mode and scan_en, which the functional
# constraints hold constant, are buffered with the scan enable tree later.
buffer_ports -inputs -outputs
source [file dirname [info script]]/port_registers.tcl
source [file dirname [info script]]/lp_sram_registers.tcl

# The placer buffers and sizes nothing: ties, trees and repairs come after it, on placed cells. It draws each
# clock's registers together, for short and full clock leaves.
place_registers_for_clock_power
global_place_netlist_kept {*}$place_options -density $place_density
foreach inst [concat $fixed_port_cells $sram_register_cells] {
  $inst setPlacementStatus PLACED
}
save_stage 2_1_global_place
source [file dirname [info script]]/density.tcl
source [file dirname [info script]]/spare_cells.tcl

# Chains by legal places
# The chains are ordered on the places that the flops keep through the later stages, not on the
# global placement's, which can stand over a table and then split between the channels on each side.
detailed_placement
source [file dirname [info script]]/scan_stitch.tcl
detailed_placement
save_stage 2_2_scan_stitch
write_verilog $flow_dir/2_2_scan_stitch.v

source [file dirname [info script]]/checks.tcl
