# Buffer trees of the low-power layouts for the synchronized resets, scan enable and test mode
#
# Each tree is built by query on placed cells: the loads are split by place into clusters of at most
# tree_fanout pins, a buffer goes to the middle of each cluster, and the buffers are clustered again
# until the driver has tree_fanout loads or fewer. So every level is as full as the fanout limit allows,
# and no buffer drives a single load.

proc tree_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Loads split into groups of at most size by recursive cuts across the longer side
proc tree_groups {loads count size} {
  if {$count <= 1} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set first_count [expr {$count / 2}]
  set total [llength $sorted]
  set first [expr {int(round($total * double($first_count) / $count))}]
  set first [expr {min($first, $first_count * $size)}]
  set first [expr {max($first, $total - ($count - $first_count) * $size)}]
  return [concat [tree_groups [lrange $sorted 0 $first-1] $first_count $size] \
    [tree_groups [lrange $sorted $first end] [expr {$count - $first_count}] $size]]
}

proc tree_span {loads} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

# Buffer cell for a cluster, by the span of its pins in microns and its level (0 at the registers)
proc tree_buffer_cell {span level} {
  foreach {limit cell} [lindex $::tree_buffer_sizes [expr {min($level, 1)}]] {
    if {$span <= $limit} { return $cell }
  }
  return [lindex [lindex $::tree_buffer_sizes [expr {min($level, 1)}]] end]
}

# A leaf cluster wider than tree_leaf_span is cut in two while each half keeps two loads or more, so that
# registers held at far pins do not share a leaf across the die with the rest of their cluster
proc tree_leaf_groups {groups} {
  set result {}
  foreach group $groups {
    if {[llength $group] >= 4 && [tree_span $group] > $::tree_leaf_span} {
      set result [concat $result [tree_leaf_groups [tree_groups $group 2 [llength $group]]]]
    } else {
      lappend result $group
    }
  }
  return $result
}

# Builds the tree of one net and returns its buffers
proc build_tree {net prefix} {
  set block [$net getBlock]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [tree_pin_xy $iterm] x y
    lappend loads [list $iterm $x $y]
  }
  set buffers {}
  set level 0
  while {[llength $loads] > $::tree_fanout} {
    set count [expr {int(ceil([llength $loads] / double($::tree_fanout)))}]
    set next {}
    set index 0
    set groups [tree_groups $loads $count $::tree_fanout]
    if {$level == 0} {
      set groups [tree_leaf_groups $groups]
    }
    foreach group $groups {
      set xs [lmap load $group { lindex $load 1 }]
      set ys [lmap load $group { lindex $load 2 }]
      set x [expr {round([tcl::mathfunc::double [expr [join $xs +]]] / [llength $xs])}]
      set y [expr {round([tcl::mathfunc::double [expr [join $ys +]]] / [llength $ys])}]
      set master [[ord::get_db] findMaster [tree_buffer_cell [tree_span $group] $level]]
      set name ${prefix}_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm X] connect $output
      set input [$buffer findITerm A]
      $input connect $net
      lappend next [list $input $x $y]
      lappend buffers $buffer
      incr index
    }
    set loads $next
    incr level
  }
  set ::tree_levels $level
  return $buffers
}

# Fewest buffers that a tree of this many loads needs under the fanout limit
proc tree_minimum {loads} {
  set total 0
  while {$loads > $::tree_fanout} {
    set loads [expr {int(ceil($loads / double($::tree_fanout)))}]
    incr total $loads
  }
  return $total
}

# Nets that drive the registers' reset pins, other than ties
proc reset_nets {block} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]} { continue }
    if {[$net isDoNotTouch]} { continue }
    dict incr nets [$net getName]
  }
  return [lmap name [dict keys $nets] { $block findNet $name }]
}

# Builds the trees and keeps them from later repair, and writes a table of them
proc build_designed_trees {block table} {
  set roots {}
  foreach net [reset_nets $block] {
    lappend roots reset $net
  }
  foreach port $::tree_ports {
    lappend roots [string map {_ ""} $port] [[$block findBTerm $port] getNet]
  }
  set out [open $table w]
  puts $out "net\tkind\tloads\tbuffers\tfewest\tlevels"
  set index 0
  foreach {kind net} $roots {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads <= $::tree_fanout} { continue }
    set buffers [build_tree $net ${kind}_tree_$index]
    set levels $::tree_levels
    puts $out "[$net getName]\t$kind\t$loads\t[llength $buffers]\t[tree_minimum $loads]\t$levels"
    puts "designed tree: [$net getName], $loads loads, [llength $buffers] buffers (fewest\
      [tree_minimum $loads]), $levels levels"
    lappend ::tree_nets $net
    foreach buffer $buffers {
      lappend ::tree_nets [[$buffer findITerm X] getNet]
    }
    incr index
  }
  close $out
}

proc hold_trees {} {
  foreach net $::tree_nets {
    $net setDoNotTouch 1
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { [$driver getInst] setDoNotTouch 1 }
  }
}
