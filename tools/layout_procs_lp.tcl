# Layout tool options that the low-power layouts take and OpenROAD's commands lack, behind procedures.
# A change of layout tool replaces the bodies here and leaves flow/ as it is.

# Global placement that keeps the netlist as it is: no buffering or sizing inside the placer's loop
proc global_place_netlist_kept {args} {
  global_placement {*}$args -keep_resize_below_overflow 0
}

# Clock tree with a slew aim at the register pins, bounded skew and the leaves' own buffer cell
proc clock_tree_for_power {max_skew max_slew leaf_buffer args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew -max_slew $max_slew -sink_clustering_buffer $leaf_buffer
}

# Placement draws the registers of each clock together, so that clock leaves are short and full
proc place_registers_for_clock_power {} {
  set_signoff_parts -clock_power 1
}

# Repairs keep the netlist's logic and inverters, and buffer around them
proc keep_netlist_logic {} {
  set_opt_config -keep_logic 1
}
