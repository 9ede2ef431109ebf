# Picture of the routed layout

set report_dir [file normalize $::env(FLOW_DIR)/reports]
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/6_final.def
save_image -resolution 4.0 $report_dir/route.png
