# Metal revision 1: the touched nets routed in a scratch session on Metal1 to Metal3, every other wire held
#
# The router rips up and moves any net that it may touch, and lowering the top layer on a routed database
# stops at old guides. So this session starts from the DEF, turns every other net near the change into special
# wiring that the router cannot move, and routes only new nets, nets that lost a pin, and one branch for each
# net that gained pins. A branch joins the new pins to the nearest old pin of its net, whose old wiring stays as
# the net's own special wiring. The splice (scripts/splice_routes.py) then adds the branches to the old wiring.

source [file dirname [info script]]/settings.tcl
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $flow_dir/6_1_eco_netlist.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(40 * $dbu)}]
set eco_top_layer Metal3

# Touched nets
set rerouted {}
set branched {}
set record [open $flow_dir/eco_nets.tsv]
gets $record
while {[gets $record line] >= 0} {
  lassign [split $line \t] name routing
  set net [$block findNet $name]
  if {$routing eq "new"} {
    lappend rerouted $net
  } else {
    lappend branched $net
  }
}
close $record

# Area of the change
set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
foreach net [concat $rerouted $branched] {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin] - $margin)}]
    set y0 [expr {min($y0, [$box yMin] - $margin)}]
    set x1 [expr {max($x1, [$box xMax] + $margin)}]
    set y1 [expr {max($y1, [$box yMax] + $margin)}]
  }
}

# Old wiring into special wiring of its own net
proc hold_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

# Held wiring shuts every access to a pin that it covers, so the old via onto the branch's pin stays an
# ordinary wire of its net for this session. The router then joins the branch to it, and the splice keeps
# the old via once.
proc free_pin {net iterm} {
  set pin [$iterm getBBox]
  set vias {}
  foreach special [$net getSWires] {
    foreach shape [$special getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getTechVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal1" && [$shape xMax] >= [$pin xMin] &&
          [$shape xMin] <= [$pin xMax] && [$shape yMax] >= [$pin yMin] && [$shape yMin] <= [$pin yMax]} {
        lappend vias [list $via {*}[$shape getViaXY]]
        odb::dbSBox_destroy $shape
      }
    }
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $vias {
    lassign $item via x y
    $encoder newPath [$via getBottomLayer] ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $via
  }
  $encoder end
  return $vias
}

# A stub that the router did not use goes back to the held wiring
proc hold_stub {net vias} {
  set special [lindex [$net getSWires] 0]
  foreach item $vias {
    lassign $item via x y
    odb::dbSBox_create $special $via $x $y NONE
  }
}

# The old pin that a branch lands on, freed of its held via
proc set_target {net} {
  set candidates [dict get $::branch_candidates $net]
  if {![llength $candidates]} {
    error "route: no old pin of [$net getName] takes its branch"
  }
  set target [lindex $candidates 0]
  dict set ::branch_candidates $net [lrange $candidates 1 end]
  $target connect $net
  dict set ::branch_targets $net [list $target [free_pin $net $target]]
}

# A branch is sound when every via that it puts on its old pin is the old one
proc stray_vias {net} {
  lassign [dict get $::branch_targets $net] target stubs
  set pin [$target getBBox]
  set count 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 1
  }
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] || [$shape getTechVia] eq "NULL" || [[[$shape getTechVia] getBottomLayer] getName] ne "Metal1"} {
      continue
    }
    if {[$shape xMax] < [$pin xMin] || [$shape xMin] > [$pin xMax] || [$shape yMax] < [$pin yMin] || [$shape yMin] > [$pin yMax]} {
      continue
    }
    if {[lsearch -exact $stubs [list [$shape getTechVia] {*}[$shape getViaXY]]] < 0} {
      incr count
    }
  }
  return $count
}

foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Branches: the new pins are the spares' pins; the old pin nearest to them stays, the others leave the net
# for this session only.
set branch_targets [dict create]
set branch_candidates [dict create]
foreach net $branched {
  set new_pins {}
  set old_pins {}
  foreach iterm [$net getITerms] {
    if {[string match ${spare_prefix}* [[$iterm getInst] getName]]} {
      lappend new_pins $iterm
    } else {
      lappend old_pins $iterm
    }
  }
  if {[llength [$net getBTerms]] || ![llength $new_pins]} {
    error "route: [$net getName] is no branch"
  }
  set box [[[lindex $new_pins 0] getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach iterm $old_pins {
    set box [[$iterm getInst] getBBox]
    lappend ranked [list [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $iterm]
    $iterm disconnect
  }
  dict set branch_candidates $net [lmap item [lsort -real -index 0 $ranked] {lindex $item 1}]
  hold_wiring $net
  set_target $net
}

# Every other net: held as special wiring near the change, left out elsewhere
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $rerouted $net] >= 0 || [lsearch -exact $branched $net] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne "NULL" && [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      hold_wiring $net
      incr held
    } else {
      odb::dbWire_destroy $wire
    }
  }
  $net setSpecial
}
puts "route: [llength $rerouted] nets routed whole, [llength $branched] branches, $held nets held"

# Routing on Metal1 to Metal3
set_routing_layers -signal Metal2-$eco_top_layer
global_route -allow_congestion

# The branch nets carry special wiring, which global routing passes over, so their guides are drawn here:
# the box around the new pins and the old pin on every routing layer.
proc branch_guides {net} {
  set dbu $::dbu
  set target [lindex [dict get $::branch_targets $net] 0]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set box [[$target getInst] getBBox]
  set gx0 [$box xMin]
  set gy0 [$box yMin]
  set gx1 [$box xMax]
  set gy1 [$box yMax]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set gx0 [expr {min($gx0, [$box xMin])}]
    set gy0 [expr {min($gy0, [$box yMin])}]
    set gx1 [expr {max($gx1, [$box xMax])}]
    set gy1 [expr {max($gy1, [$box yMax])}]
  }
  set pad [expr {round(5 * $dbu)}]
  foreach layer {Metal1 Metal2 Metal3} {
    set tech_layer [$::tech findLayer $layer]
    odb::dbGuide_create $net $tech_layer $tech_layer \
      [odb::new_Rect [expr {$gx0 - $pad}] [expr {$gy0 - $pad}] [expr {$gx1 + $pad}] [expr {$gy1 + $pad}]] 0
  }
}

foreach net [dict keys $branch_targets] {
  branch_guides $net
}

# A branch that puts a via of its own beside the old one on its pin would stack two cuts there, so it takes the
# next old pin and the router runs again.
for {set round 1} {1} {incr round} {
  detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
  set stray {}
  foreach net [dict keys $branch_targets] {
    if {[stray_vias $net]} {
      lappend stray $net
    }
  }
  puts "route: round $round, [llength $stray] branches land beside their old via"
  if {![llength $stray]} {
    break
  }
  if {$round == 4} {
    error "route: branches still land beside their old via: [lmap net $stray {$net getName}]"
  }
  foreach net $stray {
    lassign [dict get $branch_targets $net] target stubs
    odb::dbWire_destroy [$net getWire]
    hold_stub $net $stubs
    $target disconnect
    set_target $net
    branch_guides $net
  }
}

# The old wiring stays in the DEF of the release, so the session writes only what it routed.
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
  }
}
write_def $flow_dir/6_2_eco_routes.def
