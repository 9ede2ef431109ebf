# Spare cells for metal-only changes
#
# Groups of gates and a few scan flops are spread over the logic after global placement, in
# proportion to the cell area that the placement put in each bin of the core. Every input is tied
# low by a tie cell of its own group, outputs stay open, and the cells are kept from repair and from
# the scan chains. Their names start with the spare prefix.

# Cell area of the placed logic by bin
set core [$block getCoreArea]
set bin [expr {round($spare_bin * $dbu)}]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($bin)))}]
set bin_rows [expr {int(ceil(([$core yMax] - [$core yMin]) / double($bin)))}]
set bin_area [dict create]
set bin_x [dict create]
set bin_y [dict create]
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || ![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $bin))}],[expr {min($bin_rows - 1, max(0, ($y - [$core yMin]) / $bin))}]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {![dict exists $bin_area $key]} {
    dict set bin_area $key 0.0
    dict set bin_x $key 0.0
    dict set bin_y $key 0.0
  }
  dict set bin_area $key [expr {[dict get $bin_area $key] + $area}]
  dict set bin_x $key [expr {[dict get $bin_x $key] + $area * $x}]
  dict set bin_y $key [expr {[dict get $bin_y $key] + $area * $y}]
  set total_area [expr {$total_area + $area}]
}

# Groups by bin, largest remainder first
set shares {}
set given 0
dict for {key area} $bin_area {
  set share [expr {$spare_groups * $area / $total_area}]
  set whole [expr {int(floor($share))}]
  lappend shares [list $key $whole [expr {$share - $whole}]]
  incr given $whole
}
set shares [lsort -real -decreasing -index 2 $shares]
for {set index 0} {$given < $spare_groups} {incr index} {
  lset shares $index 1 [expr {[lindex $shares $index 1] + 1}]
  incr given
}

# Groups at the logic's centre of each bin, side by side
set db [ord::get_db]
proc spare_inst {master_name name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc spare_tie {inst pin net} {
  [$inst findITerm $pin] connect $net
}

set group 0
set spare_cells {}
foreach share [lsort -index 0 $shares] {
  lassign $share key count
  if {$count == 0} { continue }
  set centre_x [expr {round([dict get $bin_x $key] / [dict get $bin_area $key])}]
  set centre_y [expr {round([dict get $bin_y $key] / [dict get $bin_area $key])}]
  for {set member 0} {$member < $count} {incr member} {
    set prefix ${spare_prefix}g${group}_
    set x [expr {$centre_x + ($member - $count / 2) * round(15 * $dbu)}]
    set y $centre_y

    # Two ties: one for the four two-input gates, one for the inverters and the multiplexer
    set tie_gates [spare_inst $spare_tie_low ${prefix}tie_gates $x $y]
    set tie_other [spare_inst $spare_tie_low ${prefix}tie_other $x $y]
    set net_gates [odb::dbNet_create $block ${prefix}low_gates]
    set net_other [odb::dbNet_create $block ${prefix}low_other]
    [$tie_gates findITerm L_LO] connect $net_gates
    [$tie_other findITerm L_LO] connect $net_other
    lappend spare_cells $tie_gates $tie_other [spare_inst $spare_tie_high ${prefix}tie_high $x $y]
    foreach {kind count_of master} $spare_gates {
      for {set index 0} {$index < $count_of} {incr index} {
        set inst [spare_inst $master ${prefix}${kind}_$index $x $y]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [expr {$kind in {inv mux} ? $net_other : $net_gates}]
          }
        }
        lappend spare_cells $inst
      }
    }

    # A scan flop in every few groups, on a tie of its own, reset held and no clock
    if {$group % $spare_flop_every == 0} {
      set tie_flop [spare_inst $spare_tie_low ${prefix}tie_flop $x $y]
      set net_flop [odb::dbNet_create $block ${prefix}low_flop]
      [$tie_flop findITerm L_LO] connect $net_flop
      set flop [spare_inst $spare_flop ${prefix}flop $x $y]
      foreach iterm [$flop getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net_flop }
      }
      lappend spare_cells $tie_flop $flop
    }
    incr group
  }
}
global_connect

# Kept from repair
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match ${spare_prefix}* [$net getName]]} { $net setDoNotTouch 1 }
}
puts "spare cells: [llength $spare_cells] cells in $group groups"
