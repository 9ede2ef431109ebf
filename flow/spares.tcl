# Spare cells in a metal-only change
#
# A change finds the spare of the master it needs nearest to the logic it mends, takes its inputs off
# the tie net and wires it in. Only nets change, so the base layers stay as released.

# A spare is free while none of its outputs is connected
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

# The free spare of a master nearest to a point in um, or an empty string; skip lists spares to pass over
proc nearest_spare {master x y {skip {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  set best_distance inf
  foreach inst [$block getInsts] {
    if {![string match ${::spare_prefix}* [$inst getName]] || [[$inst getMaster] getName] ne $master} { continue }
    if {![spare_is_free $inst] || [lsearch -exact $skip [$inst getName]] >= 0} { continue }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Wire a spare in: connections is a list of pin and net name pairs, inputs and outputs alike
proc use_spare {inst connections} {
  set block [ord::get_db_block]
  $inst setDoNotTouch 0
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
      error "spares: [$inst getName] has no pin $pin or the block no net $net_name"
    }
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect $net
  }
  $inst setDoNotTouch 1
}
