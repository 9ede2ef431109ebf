# Placement density map: cell area over row area in square bins, with its figures in the centre channel
# and over the bins where the combiner holds most of the cell area

set bin [expr {round(20.0 * $dbu)}]
set core_box [$block getCoreArea]
set columns [expr {int(ceil(([$core_box xMax] - [$core_box xMin]) / double($bin)))}]
set rows [expr {int(ceil(([$core_box yMax] - [$core_box yMin]) / double($bin)))}]

proc spread {box weight target} {
  upvar $target grid
  set x0 [expr {[$box xMin] - [$::core_box xMin]}]
  set y0 [expr {[$box yMin] - [$::core_box yMin]}]
  set x1 [expr {[$box xMax] - [$::core_box xMin]}]
  set y1 [expr {[$box yMax] - [$::core_box yMin]}]
  for {set i [expr {max(0, $x0 / $::bin)}]} {$i <= min($::columns - 1, ($x1 - 1) / $::bin)} {incr i} {
    set dx [expr {min($x1, ($i + 1) * $::bin) - max($x0, $i * $::bin)}]
    for {set j [expr {max(0, $y0 / $::bin)}]} {$j <= min($::rows - 1, ($y1 - 1) / $::bin)} {incr j} {
      set dy [expr {min($y1, ($j + 1) * $::bin) - max($y0, $j * $::bin)}]
      set key "$i,$j"
      if {![info exists grid($key)]} { set grid($key) 0.0 }
      set grid($key) [expr {$grid($key) + $weight * double($dx) * $dy}]
    }
  }
}

array set room {}
foreach row [$block getRows] {
  spread [$row getBBox] 1 room
}
array set used {}
array set unit_used {}
set west 0
set east [$core_box xMax]
set middle [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set box [$inst getBBox]
    if {[$box xMax] < $middle} { set west [expr {max($west, [$box xMax])}] }
    if {[$box xMin] > $middle} { set east [expr {min($east, [$box xMin])}] }
    continue
  }
  if {![$inst isPlaced] || [$master isFiller]} { continue }
  spread [$inst getBBox] 1 used
  if {[string match "$density_unit.*" [$inst getName]]} {
    spread [$inst getBBox] 1 unit_used
  }
}

set map [open $report_dir/density.csv w]
puts $map "x_um,y_um,density"
set centre {}
set unit_bins {}
foreach {key area} [array get room] {
  lassign [split $key ,] i j
  if {$area < 0.25 * $bin * $bin} { continue }
  set density [expr {[info exists used($key)] ? $used($key) / $area : 0.0}]
  set x [expr {([$core_box xMin] + ($i + 0.5) * $bin) / double($dbu)}]
  set y [expr {([$core_box yMin] + ($j + 0.5) * $bin) / double($dbu)}]
  puts $map [format "%.1f,%.1f,%.4f" $x $y $density]
  if {$x * $dbu > $west && $x * $dbu < $east} { lappend centre $density }
  if {[info exists unit_used($key)] && $unit_used($key) > 0.5 * $used($key)} { lappend unit_bins $density }
}
close $map

set centre [lsort -real $centre]
set count [llength $centre]
set figures [open $report_dir/density.txt w]
if {$count > 0} {
  set mean [expr {[tcl::mathop::+ {*}$centre] / $count}]
  puts $figures [format "centre_channel_mean %.3f" $mean]
  puts $figures [format "centre_channel_p90 %.3f" [lindex $centre [expr {int(0.9 * ($count - 1))}]]]
  puts $figures [format "centre_channel_max %.3f" [lindex $centre end]]
}
if {[llength $unit_bins] > 0} {
  set unit_bins [lsort -real $unit_bins]
  set count [llength $unit_bins]
  puts $figures [format "${density_unit}_bins %d" $count]
  puts $figures [format "${density_unit}_mean %.3f" [expr {[tcl::mathop::+ {*}$unit_bins] / $count}]]
  puts $figures [format "${density_unit}_p90 %.3f" [lindex $unit_bins [expr {int(0.9 * ($count - 1))}]]]
}
close $figures
