# Port registers at their pins
#
# Each functional port's first register, the buffer at its pin and any gates between them are found
# by query and locked next to the pin during global placement, which then places the logic around
# them. An input's registers are the flops nearest to it in gates: most inputs reach a flop through
# buffers alone, and the bus inputs reach the slave's capture and handshake flops through one to four
# gates. An output's register drives it through buffers alone.

proc port_cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[dict exists $::scan_masters $master]} { return flop }
  if {[string match sg13g2_buf_* $master]} { return buffer }
  return gate
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Cells of an input port: the path cells in the order met, then the registers
proc input_port_cells {bterm} {
  set parent [dict create]
  set nets [list [$bterm getNet]]
  set registers {}
  for {set depth 0} {$depth <= $::port_gate_depth && [llength $registers] == 0} {incr depth} {
    set next {}
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} { continue }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[dict exists $parent [$inst getName]]} { continue }
        dict set parent [$inst getName] [list $net $inst]
        switch [port_cell_kind $inst] {
          flop {
            if {[[$iterm getMTerm] getName] eq "D"} { lappend registers $inst }
          }
          buffer {
            lappend nets [output_of $inst]
          }
          gate {
            lappend next [output_of $inst]
          }
        }
      }
    }
    set nets $next
  }

  # Path cells, traced back from each register's data net
  set path {}
  foreach register $registers {
    set net [[$register findITerm D] getNet]
    while {$net ne [$bterm getNet]} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || [lsearch -exact $path $driver] >= 0} { break }
      set path [linsert $path 0 $driver]
      set net [lindex [dict get $parent [$driver getName]] 0]
    }
  }
  return [list $path $registers]
}

# Cells of an output port: the buffers from the pin back, then the register
proc output_port_cells {bterm} {
  set path {}
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { break }
    switch [port_cell_kind $driver] {
      flop { return [list $path [list $driver]] }
      buffer {
        lappend path $driver
        set net [[$driver findITerm A] getNet]
      }
      gate { break }
    }
  }
  return [list $path {}]
}

# Free sites by row
# Each row keeps a sorted list of taken intervals, so that the search finds the free place nearest a
# pin across the rows around it.
set port_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend port_rows [list $row [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [[$row getSite] getWidth]]
}
set taken [dict create]

proc take {row_index x0 x1} {
  set intervals {}
  if {[dict exists $::taken $row_index]} { set intervals [dict get $::taken $row_index] }
  lappend intervals [list $x0 $x1]
  dict set ::taken $row_index [lsort -integer -index 0 $intervals]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  set index 0
  foreach row $port_rows {
    lassign $row object x_min x_max y_centre
    if {$y_centre > [$box yMin] && $y_centre < [$box yMax]} { take $index [$box xMin] [$box xMax] }
    incr index
  }
}

proc place_near {inst target_x target_y} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost inf
  set order {}
  set index 0
  foreach row $::port_rows {
    lappend order [list [expr {abs([lindex $row 3] - $target_y)}] $index]
    incr index
  }
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry row_distance index
    if {$row_distance >= $best_cost} { break }
    lassign [lindex $::port_rows $index] row x_min x_max y_centre site
    set gaps {}
    set start $x_min
    if {[dict exists $::taken $index]} {
      foreach interval [dict get $::taken $index] {
        lappend gaps [list $start [lindex $interval 0]]
        set start [expr {max($start, [lindex $interval 1])}]
      }
    }
    lappend gaps [list $start $x_max]
    foreach gap $gaps {
      lassign $gap gap_start gap_end
      set first [expr {$x_min + (($gap_start - $x_min + $site - 1) / $site) * $site}]
      set last [expr {$x_min + (($gap_end - $width - $x_min) / $site) * $site}]
      if {$last < $first} { continue }
      set x [expr {$x_min + round(($target_x - $width / 2.0 - $x_min) / double($site)) * $site}]
      set x [expr {min(max($x, $first), $last)}]
      set cost [expr {abs($x + $width / 2.0 - $target_x) + $row_distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $index $x]
      }
    }
  }
  if {$best eq ""} {
    error "port registers: no free place for [$inst getName]"
  }
  lassign $best index x
  lassign [lindex $::port_rows $index] row
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus LOCKED
  take $index $x [expr {$x + $width}]
  return $best_cost
}

# Ports and their cells, along each edge in pin order
set scan_masters {}
foreach {plain scan} $scan_twins {
  dict set scan_masters $scan 1
}
set port_entries {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} { continue }
  if {$name in $clock_ports || $name in $test_ports || [string match ${scan_in_port}* $name] ||
      [string match ${scan_out_port}* $name]} { continue }
  if {[llength [[$bterm getNet] getITerms]] == 0} { continue }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend port_entries [list $bterm $x $y]
}

# Cells by rank, then ports in pin order: every port's pin buffer first, then the next cell of each,
# so that the ports of a crowded edge share the places nearest their pins.
set ranked {}
set order 0
foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $port_entries]] {
  lassign $entry bterm pin_x pin_y
  if {[$bterm getIoType] eq "OUTPUT"} {
    lassign [output_port_cells $bterm] path registers
  } else {
    lassign [input_port_cells $bterm] path registers
  }
  if {[llength $registers] == 0} {
    error "port registers: [$bterm getName] reaches no register within $port_gate_depth gates"
  }
  set rank 0
  foreach inst [concat $path $registers] {
    lappend ranked [list $rank $order $bterm $inst $pin_x $pin_y]
    incr rank
  }
  incr order
}

set fixed_port_cells {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
  lassign $entry rank order bterm inst pin_x pin_y
  if {[lsearch -exact $fixed_port_cells $inst] >= 0} { continue }
  place_near $inst $pin_x $pin_y
  lappend fixed_port_cells $inst
}

# Table of port cells: port, cell, master and the distance from the pin to the cell's centre in um.
# A cell that serves several ports is listed for each.
set record [open $report_dir/port_registers.txt w]
foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $ranked]] {
  lassign $entry rank order bterm inst pin_x pin_y
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)}]
  puts $record "[$bterm getName] [$inst getName] [[$inst getMaster] getName] [format %.1f [expr {$distance / $dbu}]]"
}
close $record
puts "port registers: [llength $fixed_port_cells] cells of [llength $port_entries] ports fixed at their pins"
