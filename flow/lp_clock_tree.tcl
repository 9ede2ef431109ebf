# Clock trees of the low-power layouts for clk and axi_clk, then repair on propagated clocks and detailed placement

source [file dirname [info script]]/lp_settings.tcl
source [file dirname [info script]]/clock_arrival.tcl
load_stage 3_detail_place {slow fast}
tool_setup
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the register tree
# The SRAMs are clocked about 1 ns ahead of the registers around them, which buys read setup and the input
# hold that their data pins need, at the cost of write setup, which has over 9 ns in hand. The register
# tree is built without them, and each SRAM is then hung on that tree where the clock comes early enough.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    dict lappend sram_pins [$inst getName] [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# Register trees
# Clusters of 8 flops at most keep every leaf within the fanout limit; the builder balances the branches
# behind the clock gates against the free ones. For power the clusters may span further, so that most
# leaves drive a full 8, and the slew aim is eased to what sign-off's limit leaves in hand.
estimate_parasitics -placement
clock_tree_for_power $clock_max_skew $clock_max_slew $clock_leaf_buffer -buf_list $clock_power_buffers \
  -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_power_cluster_diameter
estimate_parasitics -placement

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc safe_name {name} {
  return [string map {\\ "" [ _ ] _ . _} $name]
}

# SRAM clock branch
# The SRAMs take their clock from a branch of their own off the net behind the core tree's root buffer:
# one buffer for each half of the die, and one at each SRAM's clock pins. That lands them about 1 ns
# ahead of the flops at the slow corner, where the tree below the root has eight levels or more.
set root_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set root_net [[$root_buffer findITerm X] getNet]
set middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2.0 / $dbu}]
set halves [dict create west {} east {}]
dict for {macro pins} $sram_pins {
  set loads {}
  foreach pin $pins {
    [lindex $pin 0] connect $root_net
    lappend loads [get_pins $macro/[[[lindex $pin 0] getMTerm] getName]]
  }
  lassign [pin_location [lindex $pins 0 0]] x y
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name [safe_name $macro]_clock_buffer -net_name [safe_name $macro]_clock]
  dict lappend halves [expr {$x < $middle ? "west" : "east"}] [list [get_pins [get_name $buffer]/A] $x $y]
}
dict for {half buffers} $halves {
  if {[llength $buffers] == 0} { continue }
  set x [mean [lmap entry $buffers { lindex $entry 1 }]]
  set y [mean [lmap entry $buffers { lindex $entry 2 }]]
  insert_buffer -buffer_cell $sram_branch_buffer -load_pins [lmap entry $buffers { lindex $entry 0 }] \
    -location [list $x $y] -buffer_name sram_clock_${half} -net_name sram_clock_${half}
}
estimate_parasitics -placement
set flop_mean [mean [lmap pin [dict get [clock_sinks clk] flops] { clock_arrival $pin clk slow }]]

# AXI tree at the core tree's latency
# The chip brings both clocks to their ports aligned, and the register transfers between the domains
# would need hold buffers if the small AXI tree ran ahead of the core tree. Buffers behind its port
# delay it to the mean of the core registers at the slow corner.
estimate_parasitics -placement
set axi_port_net [[$block findBTerm axi_aclk] getNet]
set axi_stages 0
while {1} {
  set axi_mean [mean [lmap pin [dict get [clock_sinks axi_clk] flops] { clock_arrival $pin axi_clk slow }]]
  if {$axi_mean > $flop_mean - 0.05 || $axi_stages >= $axi_delay_stages_max} { break }
  insert_buffer -buffer_cell $axi_delay_buffer -net $axi_port_net \
    -buffer_name axi_clock_delay_$axi_stages -net_name axi_clock_delay_$axi_stages
  incr axi_stages
  estimate_parasitics -placement
}
puts "clock tree: $axi_stages buffers ahead of the AXI tree, its mean [format %.3f $axi_mean] ns\
  against [format %.3f $flop_mean] ns"
detailed_placement
save_stage 4_1_cts

# Constraints on the built tree
# The port budgets count from the mean clock arrival at the registers once the tree is built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
save_stage 4_2_cts_repair

estimate_parasitics -placement
source [file dirname [info script]]/corner_report.tcl
corner_report $report_dir/timing_cts.txt "After the clock tree, placed wires"
set clock_report $report_dir/clock_tree_cts.txt
source [file dirname [info script]]/clock_report.tcl
