# Clock tree report: latency and skew of each clock at its flops and SRAM clock pins by corner, the
# advance of each SRAM, and the fanout of the clock and scan enable trees
#
# Each latency is midway between the early and late arrival of the rising edge, as the sign-off port
# budgets take it. Skew here is the spread of those latencies over all flops of a clock, which is wider
# than the skew between flops that share a path.

# The gate or port that a clock pin's clock comes through, past the tree's buffers
proc clock_origin {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} { return port }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return open }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master]} { return $master }
    set net [[$driver findITerm A] getNet]
  }
  return open
}

proc odb_iterm {pin} {
  set inst [$::block findInst [get_full_name [$pin instance]]]
  return [$inst findITerm [get_name [$pin port]]]
}

# The largest fanout in the buffer and inverter tree of a net, and the cells of that tree
proc tree_fanout {net} {
  set largest 0
  set buffers 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        incr buffers
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        incr buffers
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  return [list $largest $buffers]
}

set block [ord::get_db_block]
set out [open $clock_report w]
puts $out "# Clock trees, latency in ns midway between early and late arrival"
puts $out "clock corner sinks count mean min max skew"
set advances {}
foreach clock {clk axi_clk} {
  set sinks [clock_sinks $clock]
  foreach corner {slow fast} {
    set groups [dict create flops {} gated {} free {} macros {}]
    foreach pin [dict get $sinks flops] {
      set latency [clock_arrival $pin $clock $corner]
      if {$latency eq ""} { continue }
      dict lappend groups flops $latency
      if {[string match *slgcp* [clock_origin [odb_iterm $pin]]]} {
        dict lappend groups gated $latency
      } else {
        dict lappend groups free $latency
      }
    }
    set flop_mean [mean [dict get $groups flops]]
    foreach pin [dict get $sinks macros] {
      set latency [clock_arrival $pin $clock $corner]
      if {$latency eq ""} { continue }
      dict lappend groups macros $latency
      lappend advances [format "%s %s %s %.3f %.3f" $clock $corner [get_full_name $pin] $latency \
        [expr {$flop_mean - $latency}]]
    }
    dict for {group values} $groups {
      if {[llength $values] == 0} { continue }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $out [format "%s %s %s %d %.3f %.3f %.3f %.3f" $clock $corner $group [llength $values] \
        [mean $values] $low $high [expr {$high - $low}]]
    }
  }
}

puts $out ""
puts $out "# SRAM clock pins ahead of the flops' mean"
puts $out "clock corner pin latency advance"
foreach line $advances {
  puts $out $line
}

puts $out ""
puts $out "# Buffer trees of the clock ports and the scan enable"
puts $out "port largest_fanout buffers"
foreach port {clk axi_aclk scan_en test_mode} {
  lassign [tree_fanout [[$block findBTerm $port] getNet]] largest buffers
  puts $out "$port $largest $buffers"
}
set clock_fanout 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set loads [expr {[llength [$net getITerms]] - 1}]
  set clock_fanout [expr {max($clock_fanout, $loads)}]
}
puts $out "clock_nets_largest_fanout $clock_fanout"
close $out
