# The free spare of each kind nearest to a cell of the final database

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/spares.tcl
read_kit
read_db $flow_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set target [$block findInst $::env(SPARE_NEAR)]
if {$target eq "NULL"} {
  error "spares: no cell $::env(SPARE_NEAR)"
}
set box [$target getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
puts "spares nearest to [$target getName] at [format {%.1f %.1f} $x $y] um:"
set masters [list $spare_flop $spare_tie_low $spare_tie_high]
foreach {kind count master} $spare_gates {
  lappend masters $master
}
foreach master [lsort -unique $masters] {
  set spare [nearest_spare $master $x $y]
  if {$spare eq ""} {
    puts "  $master: none free"
    continue
  }
  set spare_box [$spare getBBox]
  set distance [expr {abs(([$spare_box xMin] + [$spare_box xMax]) / 2.0 / $dbu - $x)
    + abs(([$spare_box yMin] + [$spare_box yMax]) / 2.0 / $dbu - $y)}]
  puts "  $master: [$spare getName], [format %.1f $distance] um"
}
