# Layout settings by stage, and the loading and saving that every stage repeats

set top $::env(FLOW_TOP)
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# Layout tool options that OpenROAD lacks, as procedures (tools/)
source $::env(FLOW_TOOL_PROCS)

# Floorplan
# The outline is fixed for both revisions. It was sized once, at the base's RTL freeze, so that the base's
# scan-inserted netlist filled 50% of the area that the macros leave free; the floorplan now only reports it.
set die_width 2628.48
set die_height 1324.26
set core_margin 10.08
set site CoreSite
set macro_edge_gap 10.0
set macro_gap 20.0
set macro_halo 10.0
set pin_channel 100.0
set back_gap 20.0
set min_channel 100.0

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_edge_margin 15.0

# Port registers
# Every functional port's first register, its pin buffer and the gates between are fixed at the pin
# before global placement. The bus inputs reach their registers through up to four gates.
set test_ports {scan_en test_mode}
set port_gate_depth 4

# Spare cells
# 30 groups of ten cells and a scan flop with its tie in every fourth group, about 1% of the logic
# cells, spread by the logic's area in bins of 200 um.
set spare_prefix spare_
set spare_groups 30
set spare_bin 200.0
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_gates {nand 2 sg13g2_nand2_1 nor 2 sg13g2_nor2_1 inv 2 sg13g2_inv_2 mux 1 sg13g2_mux2_1}
set spare_flop sg13g2_sdfrbpq_1
set spare_flop_every 4

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# Routing layers
# Metal1 carries the rails and the pins inside the cells; signals route up to Metal5.
set signal_layers Metal2-Metal5

# Placement
set place_density 0.60
set place_options {-timing_driven -routability_driven -routability_target_rc_metric 0.7 -routability_max_inflation_ratio 6 -routability_inflation_ratio_coef 3}
set setup_margin 0.2
set density_unit u_finger_combiner
set layout_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn* sg13g2_einvn*}

# Scan
set scan_chains 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_port_buffer sg13g2_buf_2
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set clock_ports {clk axi_aclk}
set synchronized_inputs {rst_n axi_aresetn}

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so no cluster or buffer drives more than 8 pins.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.15
set sram_clock_pins {A_CLK B_CLK}
set sram_clock_buffer sg13g2_buf_8
set sram_branch_buffer sg13g2_buf_16
set axi_delay_buffer sg13g2_buf_2
set axi_delay_stages_max 40

# Repair after the tree
set hold_margin 0.08

# Repair on global routes
# Detailed routes run longer than the global ones where they detour, and sign-off's extraction reads
# more capacitance than the flow's, so slew and capacitance are repaired with room to spare.
set route_slew_margin 30
set route_cap_margin 30

# Global routing
# Capacity kept back by layer. Metal2 carries the pin access, but the centre channels need every
# upright track (Metal2 and Metal4) to carry the traffic between the tiers, so little is held back.
set layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# ECO on the routed database
# Hold is repaired again at the fast corner alone, ports included, and setup on the extracted routes.
set eco_hold_margin 0.05
set eco_setup_margin 0.1
set eco_slew_margin 15
set eco_cap_margin 15

# Detailed routing and fill
# Fill cells only: the decap cells break the kit's rule M1.b.
set route_time_limit 3300
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Timing report
set report_paths 20

proc read_kit {} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::env(FLOW_RC)
  set_dont_use $::layout_dont_use

  # Port hold with both corners loaded
  # In a session with the slow and fast corners, the fast corner's port budgets take a reference clock
  # arrival that mixes the corners, and hold repair padded the tap inputs with 2 ns of delay gates that
  # a fast-corner timer alone finds unneeded (+2.0 ns of slack). Hold at the ports is left to sign-off,
  # which times one corner at a time.
  if {$::loaded_corners eq "slow fast"} {
    set_false_path -hold -from [all_inputs -no_clocks]
    set_false_path -hold -to [all_outputs]
  }
}

# From the clock tree on, stages time the slow corner for setup and the fast one for hold.
set loaded_corners slow
proc load_stage {name {corners slow}} {
  set ::loaded_corners $corners
  if {$corners eq "slow"} {
    foreach lib $::env(FLOW_LIBS) {
      read_liberty $lib
    }
  } else {
    define_corners slow fast
    foreach lib $::env(FLOW_LIBS) {
      read_liberty -corner slow $lib
    }
    foreach lib $::env(FLOW_LIBS_FAST) {
      read_liberty -corner fast $lib
    }
  }
  read_db $::flow_dir/$name.odb
  read_constraints
  set_routing_layers -signal $::signal_layers
}

# Settings of the layout tool itself, from tools/, for the stages from the clock tree on
proc tool_setup {} {
  if {[info exists ::env(FLOW_TOOL_SETUP)] && $::env(FLOW_TOOL_SETUP) ne ""} {
    source $::env(FLOW_TOOL_SETUP)
  }
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}
