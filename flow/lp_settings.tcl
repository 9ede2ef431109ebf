# Settings of the low-power layouts, over the released ones

source [file dirname [info script]]/settings.tcl
source $::env(FLOW_TOOL_PROCS_LP)

# Designed trees
# The synchronized resets, scan enable and test mode get buffer trees built by query (flow/lp_trees.tcl),
# full to the kit's fanout limit of 8 at every level. Leaf buffers drive 8 reset or scan-enable pins of a
# cluster; the sizes go by the span of the cluster in microns, and the upper levels drive 8 buffers apart.
set tree_fanout 8
set tree_ports {scan_en test_mode}
set tree_buffer_sizes {
  {100 sg13g2_buf_2 250 sg13g2_buf_4 100000 sg13g2_buf_8}
  {300 sg13g2_buf_4 800 sg13g2_buf_8 100000 sg13g2_buf_16}
}
set tree_nets {}

# Reset leaves
# A leaf that spans more than 600 um is cut in two. The final drop's widest leaf reached 1,004 um, to two port
# registers on the north edge, whose reset pins read 0.41 ns of slew at the slow corner, while leaves up to
# about 600 um wide stayed under 0.26 ns.
set tree_leaf_span 600

# Clock tree
# Leaves span up to 150 um so that most drive 8 flops, and the tree aims at 0.10 ns of slew at the clock
# pins, well inside sign-off's 0.15 ns, with buf_2 allowed where a leaf's load is small.
set clock_power_cluster_diameter 150
set clock_max_slew 0.10
set clock_leaf_buffer sg13g2_buf_4
set clock_power_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Hold
# Hold repair after the tree and on the routed layout aims at 0.05 ns, where the released layouts aim at 0.08 ns:
# sign-off found 0.065 ns of hold slack on the low-power layout with the released margin, and each 10 ps of
# margin cost about 60 delay cells.
set hold_margin 0.05

# Setup
# Sign-off read setup 0.5 to 0.6 ns worse than the flow's last report on both low-power layouts, where single-drive
# gates that repair keeps drive long wires with slow edges, so setup repair on the extracted routes keeps 0.8 ns in
# hand. Before routing the released margin stays: with 0.5 ns there, repair after the tree delayed the final drop's
# output registers by 0.53 ns against the mean, over the port skew limit of 0.5 ns.
set eco_setup_margin 0.8

# SRAM inputs
# Slew aim at the SRAM inputs on the extracted routes, under their 0.6 ns limit by what sign-off's extraction
# reads more than the flow's, and the buffer that goes beside a pin whose wire still slows the edge too much.
set sram_input_slew_aim 0.45
set sram_input_buffer sg13g2_buf_4
