# Picture of the placed layout

set report_dir [file normalize $::env(FLOW_DIR)/reports]
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/3_detail_place.def
save_image -resolution 2.0 $report_dir/layout.png
