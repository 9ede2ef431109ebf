# Scan chains stitched by location after the first global placement
#
# Every scan flop joins one of the chains, each chain on one clock. A synchronizer's second stage
# follows its first stage directly, so no chain ends on a first stage and its output feeds only the
# next flop of the synchronizer.

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell [$iterm getInst]]
    }
  }
  return {}
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind what
    if {$kind eq "port"} { return $what }
    if {$kind ne "cell"} { return "" }
    set input [$what findITerm CLK]
    if {$input eq "NULL"} { set input [$what findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Flops whose data comes from a port, through buffers only
proc flops_behind_port {port} {
  set found {}
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $::scan_masters [[$inst getMaster] getName]] && $pin eq "D"} {
        lappend found $inst
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]__scan_q"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock port
set scan_masters {}
foreach {plain scan} $scan_twins {
  dict set scan_masters $scan 1
}
set domains {}
foreach inst [$block getInsts] {
  if {![dict exists $scan_masters [[$inst getMaster] getName]]} { continue }
  if {[string match ${spare_prefix}* [$inst getName]]} { continue }
  set port [clock_port_of $inst]
  if {$port ni $clock_ports} {
    error "scan: [$inst getName] has no clock from $clock_ports"
  }
  dict lappend domains $port $inst
}

# Synchronizer pairs
set second_after {}
foreach port $synchronized_inputs {
  foreach first [flops_behind_port $port] {
    set q [[$first findITerm Q] getNet]
    foreach iterm [$q getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $scan_masters [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        dict set second_after [$first getName] $inst
      }
    }
  }
}
set seconds {}
dict for {first second} $second_after {
  lappend seconds [$second getName]
}

# Chains per clock, in proportion to its flops
set total 0
dict for {port insts} $domains {
  incr total [llength $insts]
}
set chain_counts {}
set left $scan_chains
set ports [lsort [dict keys $domains]]
foreach port $ports {
  if {$port eq [lindex $ports end]} {
    dict set chain_counts $port $left
  } else {
    set share [expr {max(1, round($scan_chains * [llength [dict get $domains $port]] / double($total)))}]
    dict set chain_counts $port $share
    incr left -$share
  }
}

# Order by location: each clock's flops are cut into vertical strips of equal count, one a chain, and
# each strip is walked in rows of 50 um, turning at the end of each row.
set row_pitch [expr {50 * $dbu}]
set chains {}
foreach port $ports {
  set units {}
  foreach inst [dict get $domains $port] {
    if {[$inst getName] in $seconds} { continue }
    lassign [centre $inst] x y
    lappend units [list $x $y $inst]
  }
  set units [lsort -integer -index 0 $units]
  set count [dict get $chain_counts $port]
  set per_chain [expr {int(ceil([llength $units] / double($count)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $units [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set keyed {}
    foreach unit $strip {
      lassign $unit x y inst
      set row [expr {int($y / $row_pitch)}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    # Rows first, then along the row: lsort is stable, so the inner sort gives the minor key.
    set order {}
    foreach unit [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
      set inst [lindex $unit 2]
      lappend order $inst
      if {[dict exists $second_after [$inst getName]]} {
        lappend order [dict get $second_after [$inst getName]]
      }
    }
    lappend chains [list $port $order]
  }
}

# Stitch
set record [open $report_dir/scan_chains.tsv w]
puts $record "chain\tposition\tclock\tinstance"
set dangling {}
set index 0
foreach chain $chains {
  lassign $chain port order
  set scan_in_term [$block findBTerm "$scan_in_port\[$index\]"]
  set net [$scan_in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$index\]"]
    $scan_in_term connect $net
  }
  set position 0
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
    puts $record "$index\t$position\t$port\t[$inst getName]"
    incr position
  }
  set scan_out_term [$block findBTerm "$scan_out_port\[$index\]"]
  set old [$scan_out_term getNet]
  $scan_out_term disconnect
  $scan_out_term connect $net
  if {$old ne "NULL"} {
    lappend dangling [$old getName]
  }
  puts "scan: chain $index on $port, [llength $order] flops"
  incr index
}
close $record

# The ties that drove the scan outputs before stitching
while {[llength $dangling] > 0} {
  set dangling [lassign $dangling name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { continue }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0} { continue }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {![$iterm isOutputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
        lappend dangling [$input getName]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# Scan port buffers
# The scan ports had no loads when the other ports got their buffers, so each gets one here: the scan
# input drives only its buffer, and the scan output is driven only by one. Repair removes buffers that it
# finds of no use for timing, and once took the one of scan_in[2], so these are kept from it.
set buffer_master [[ord::get_db] findMaster $scan_port_buffer]
set core_box [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp "^($scan_in_port|$scan_out_port)\\\[(\\d+)\\\]$" $name -> port index]} { continue }
  set net [$bterm getNet]
  set label "${port}_${index}"
  set buffer [odb::dbInst_create $block $buffer_master "${label}_buffer"]
  set buffered [odb::dbNet_create $block "${label}_buffered"]
  if {$port eq $scan_in_port} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
  } else {
    $bterm disconnect
    $bterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}
global_connect
