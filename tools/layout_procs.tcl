# Layout tool options that OpenROAD's own commands lack, behind procedures that the flow calls.
# A change of layout tool replaces the bodies here and leaves flow/ as it is.

# Core as a count of rows and sites, with the margin to the die on every side
proc core_by_rows {site margin rows sites} {
  initialize_floorplan -site $site -core_space $margin -rows $rows -sites $sites
}

# Slew, capacitance and fanout repair that also buffers ports held by case analysis
proc repair_design_case_ports {} {
  repair_design -case_ports
}

# Clock tree whose builder may spend no more than max_skew ns of skew on timing
proc clock_tree_bounded {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Detailed routing that stops after limit seconds
proc route_in_time {limit args} {
  detailed_route {*}$args -droute_time_limit $limit
}

# The router's check of a routed layout, without routing
proc route_check {args} {
  detailed_route -check_only {*}$args
}

# Extraction handed to the timer directly, without a SPEF file
proc extract_for_timer {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Extraction that keeps its result while some nets are still unrouted
proc extract_with_open_nets {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}
