# Checks that stop the flow: unconstrained endpoints, illegal macros and unconnected supplies.
# Constraints that match nothing are found in the log, where the timer reports them.

set failures {}

# Unconstrained endpoints
set report $report_dir/unconstrained.txt
check_setup -unconstrained_endpoints -verbose > $report
set handle [open $report]
set text [read $handle]
close $handle
if {[regexp {(\d+) unconstrained endpoint} $text -> count]} {
  lappend failures "$count unconstrained endpoints (see $report)"
}

# Macros
set core_box [$block getCoreArea]
set step [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"
      && [$inst getPlacementStatus] ne "FIXED"} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax]
      || [$box yMax] > [$core_box yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $step != 0 || $y % $step != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Supplies
# Cells are not on their rows before detailed placement, so the grid is checked for its own
# connection to every macro and to the supply pins.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net -error_file $report_dir/grid_$net.txt} result] || $result == 0} {
    lappend failures "supply $net fails the grid check"
  }
}

set record [open $report_dir/checks.txt w]
if {[llength $failures] == 0} {
  puts $record "pass"
} else {
  foreach failure $failures {
    puts $record "fail: $failure"
    puts "check failed: $failure"
  }
}
close $record
if {[llength $failures] > 0} {
  error "[llength $failures] checks failed"
}
