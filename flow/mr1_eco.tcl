# Metal revision 1 on release 1.1's routed database: spare cells wired in and pins moved, no cell changed

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/spares.tcl
source $::env(ECO_NETS)
read_kit
read_db $::env(RELEASED_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8

# Touched nets: those that gain pins keep their wiring and get a branch, those that lose pins are routed again
set gained {}
set lost {}
set created {}
set used_spares {}

# Queries
proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# A register by its RTL name, as synthesis named its flop (NAME$ and the flop type)
proc register {name} {
  set found {}
  set prefix "$name\$"
  foreach inst [$::block getInsts] {
    if {[string equal -length [string length $prefix] $prefix [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $name"
  }
  lindex $found 0
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is open"
  }
  return $net
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  expr {$count + [llength [$net getBTerms]]}
}

# A net with the same value and room for one more load. A buffered copy comes first, so that the new load
# stays off the register's own output, which drives the released paths (the final drop's read path from
# access_address[3] lost 0.18 ns to a branch on it).
proc tap {net} {
  set queue [list $net]
  set copies {}
  while {[llength $queue]} {
    set queue [lassign $queue candidate]
    if {[loads $candidate] < $::max_fanout} {
      lappend copies $candidate
    }
    foreach iterm [$candidate getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  if {![llength $copies]} {
    error "eco: no copy of [$net getName] has room for a load"
  }
  if {[llength $copies] > 1 && [lindex $copies 0] eq $net} {
    return [lindex $copies 1]
  }
  return [lindex $copies 0]
}

# The complement of a net: an inverter that already drives it and has room, or a spare inverter
proc low {net name} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [loads $output] < $::max_fanout} {
        return $output
      }
    }
  }
  gate sg13g2_inv_2 $name [list A [tap $net]]
}

proc touch {net kind} {
  if {$kind eq "gained"} {
    lappend ::gained $net
  } else {
    lappend ::lost $net
  }
}

# A spare gate near the pins that it joins; inputs is a list of pin and net pairs
proc gate {master name inputs {output_pin Y}} {
  set xs {}
  set ys {}
  foreach {pin net} $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set spare [nearest_spare $master $x $y $::unusable_spares]
  if {$spare eq ""} {
    error "eco: no free $master for $name"
  }
  set output [odb::dbNet_create $::block eco_$name]
  lappend ::created $output
  set connections {}
  foreach {pin net} $inputs {
    touch $net gained
    lappend connections $pin [$net getName]
  }
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet] lost
    }
  }
  lappend connections $output_pin [$output getName]
  use_spare $spare $connections
  lappend ::used_spares [list [$spare getName] [[$spare getMaster] getName] $name]
  return $output
}

# A spare pin joins a net by metal, and the tie net that held it loses it
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet] lost
  }
  touch $net gained
  use_spare $inst [list $pin [$net getName]]
}

# The clock leaf, reset or scan enable net of the nearest register of the clk domain that has room for a load
proc nearest_register_net {x y pin pattern {register_pattern *}} {
  set best ""
  set best_distance inf
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] || [string match ${::spare_prefix}* [$inst getName]] ||
        ![string match $register_pattern [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [string match *axi_aclk* [$clock getName]]} {
      continue
    }
    if {$net eq "NULL" || ![string match $pattern [$net getName]] || [loads $net] >= $::max_fanout} {
      continue
    }
    lassign [center $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no $pin net with room near $x $y"
  }
  return $best
}

# A spare flop near a register of the clk domain, with its clock, reset and scan enable; D and scan data come
# later. Its output net takes the name of the RTL register, so that equivalence pairs the two.
proc flop {name near} {
  lassign [center $near] x y
  set spare [nearest_spare $::spare_flop $x $y $::unusable_spares]
  if {$spare eq ""} {
    error "eco: no free flop for $name"
  }
  lassign [center $spare] x y
  set output [odb::dbNet_create $::block $name]
  lappend ::created $output
  connect $spare CLK [nearest_register_net $x $y CLK clknet_leaf_*_clk]
  # Registers without a reset have RESET_B tied high, so the reset comes from one that synthesis gave an
  # asynchronous reset to 0 ($_DFF_PP0_, $_DFFE_PP0P_).
  connect $spare RESET_B [nearest_register_net $x $y RESET_B * {*$_DFF*_PP0*}]
  connect $spare SCE [nearest_register_net $x $y SCE *]
  use_spare $spare [list Q [$output getName]]
  lappend ::used_spares [list [$spare getName] [[$spare getMaster] getName] $name]
  return [list $spare $output]
}

# A flop's D pin moves by metal to the new logic, and its old net loses it
proc move_pin {iterm net} {
  set old [$iterm getNet]
  touch $old lost
  $iterm disconnect
  $iterm connect $net
  touch $net gained
}

# Register file
# CONTROL at 0x12C: access_address[11:2] = 0x04B while a register access (state TABLE_ACCESS, address bit 11 low)
# is under way.
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set address($bit) [tap [pin_net [register u_register_file.access_address\[$bit\]] Q]]
}
set state0 [register u_register_file.state\[0\]]
set state1 [tap [pin_net [register u_register_file.state\[1\]] Q]]
set low_10_11 [gate sg13g2_nor2_1 address_10_11 [list A $address(11) B $address(10)]]
set low_7_9 [gate sg13g2_nor2_1 address_7_9 [list A $address(9) B $address(7)]]
set low_4_6 [gate sg13g2_nor2_1 address_4_6 [list A $address(6) B $address(4)]]
set high_5_8 [gate sg13g2_nand2_1 address_5_8 [list A $address(8) B $address(5)]]
set high_2_3 [gate sg13g2_nand2_1 address_2_3 [list A $address(3) B $address(2)]]
set ones [gate sg13g2_nor2_1 address_ones [list A $high_5_8 B $high_2_3]]
set upper [gate sg13g2_nand2_1 address_upper [list A $low_10_11 B $low_7_9]]
set lower [gate sg13g2_nand2_1 address_lower [list A $low_4_6 B $ones]]
set address_match [gate sg13g2_nor2_1 address_match [list A $upper B $lower]]
set state0_low [low [pin_net $state0 Q] state0_low]
set table_access [gate sg13g2_nor2_1 table_access [list A $state1 B $state0_low]]
set control_access_low [gate sg13g2_nand2_1 control_access_low [list A $address_match B $table_access]]
set control_access [gate sg13g2_inv_2 control_access [list A $control_access_low]]

# CONTROL flop: loaded from write data bit 0 by a write with byte strobe 0
lassign [flop u_register_file.cancel_off [register u_register_file.access_data\[0\]]] control_flop cancel_off
set strobe_write_low [gate sg13g2_nand2_1 strobe_write_low [list A [tap [pin_net [register u_register_file.access_write] Q]] \
  B [tap [pin_net [register u_register_file.access_strobe\[0\]] Q]]]]
set control_write [gate sg13g2_nor2_1 control_write [list A $strobe_write_low B $control_access_low]]
set control_next [gate sg13g2_mux2_1 control_next [list S $control_write A0 $cancel_off \
  A1 [tap [pin_net [register u_register_file.access_data\[0\]] Q]]] X]
connect $control_flop D $control_next

# Known address: core_error is cleared where it was set for 0x12C
set error_flop [register u_register_file.core_error]
set error_held [gate sg13g2_nand2_1 error_held [list A [pin_net $error_flop D] B $control_access_low]]
set error_next [gate sg13g2_inv_2 error_next [list A $error_held]]
move_pin [$error_flop findITerm D] $error_next

# Read data bit 0: CANCEL_OFF on a read of 0x12C
set read_flop [register u_register_file.core_read_data\[0\]]
set cancel_off_low [gate sg13g2_inv_2 cancel_off_low [list A $cancel_off]]
set control_read [gate sg13g2_nor2_1 control_read [list A $cancel_off_low B [tap [pin_net [register u_register_file.access_write] Q]]]]
set read_next [gate sg13g2_mux2_1 read_next [list S $control_access A0 [pin_net $read_flop D] A1 $control_read] X]
move_pin [$read_flop findITerm D] $read_next

# Slot sequencer
# The sampled copy loads with the enable snapshot on an accepted commit (tap_commit_seen and ended_valid).
lassign [flop u_slot_sequencer.cancel_snapshot [register u_slot_sequencer.enable_snapshot\[0\]]] snapshot_flop cancel_snapshot
set commit_low [gate sg13g2_nand2_1 commit_low [list A [tap [pin_net [register u_tap_writer.commit_q] Q]] \
  B [tap [pin_net [register u_slot_sequencer.ended_valid] Q]]]]
set snapshot_next [gate sg13g2_mux2_1 snapshot_next [list S $commit_low A0 $cancel_off A1 $cancel_snapshot] X]
connect $snapshot_flop D $snapshot_next

# The has-user flag of a window that starts (phase WINDOW_START = 1) is cleared when the copy is set.
set phase0 [register u_slot_sequencer.phase\[0\]]
set phase1 [tap [pin_net [register u_slot_sequencer.phase\[1\]] Q]]
set phase2 [tap [pin_net [register u_slot_sequencer.phase\[2\]] Q]]
set has_user_flop [register u_slot_sequencer.window_has_user]
set phase_upper_low [gate sg13g2_nor2_1 phase_upper_low [list A $phase2 B $phase1]]
set start_cancel_low [gate sg13g2_nand2_1 start_cancel_low [list A $phase_upper_low B $cancel_snapshot]]
set phase0_low [low [pin_net $phase0 Q] phase0_low]
set start_cancel [gate sg13g2_nor2_1 start_cancel [list A $start_cancel_low B $phase0_low]]
set has_user_low [gate sg13g2_inv_2 has_user_low [list A [pin_net $has_user_flop D]]]
set has_user_next [gate sg13g2_nor2_1 has_user_next [list A $has_user_low B $start_cancel]]
move_pin [$has_user_flop findITerm D] $has_user_next

# AXI slave: PARAMETERS [15:13] = 1 sets bit 13 wherever PARAMETERS is read
set rdata_flop [register u_axi_slave.s_axi_rdata\[13\]]
set parameters_read [$block findNet $parameters_read_term]
set parameters_read_low [gate sg13g2_inv_2 parameters_read_low [list A [tap $parameters_read]]]
set rdata_low [gate sg13g2_inv_2 rdata_low [list A [pin_net $rdata_flop D]]]
set rdata_next [gate sg13g2_nand2_1 rdata_next [list A $rdata_low B $parameters_read_low]]
move_pin [$rdata_flop findITerm D] $rdata_next

# Scan
# Each new flop joins the clk chain link nearest to it whose first flop drives a net wired on Metal1 to
# Metal3 alone, since that net loses the next flop's scan input and is routed again.
proc wire_top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    set top [expr {max($top, $level)}]
  }
  return $top
}

set chain_file [open $::env(RELEASED_DIR)/reports/scan_chains.tsv]
gets $chain_file header
set chains [dict create]
while {[gets $chain_file line] >= 0} {
  lassign [split $line \t] chain position clock name
  dict lappend chains $chain [list $clock $name]
}
close $chain_file

proc join_chain {spare output} {
  lassign [center $spare] x y
  set best ""
  set best_distance inf
  dict for {chain members} $::chains {
    for {set i 0} {$i < [llength $members] - 1} {incr i} {
      lassign [lindex $members $i] clock name
      if {$clock ne "clk"} {
        continue
      }
      set inst [$::block findInst [string map {\\ ""} $name]]
      set next [$::block findInst [string map {\\ ""} [lindex $members $i+1 1]]]
      set net [pin_net $inst Q]
      if {[$next findITerm SCD] eq "NULL" || [[$next findITerm SCD] getNet] ne $net} {
        continue
      }
      if {[loads $net] >= $::max_fanout || [wire_top_level $net] > 3} {
        continue
      }
      lassign [center $inst] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$distance < $best_distance} {
        set best [list $chain $i $inst $next]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no chain link for [$spare getName]"
  }
  lassign $best chain i inst next
  connect $spare SCD [pin_net $inst Q]
  move_pin [$next findITerm SCD] $output
  set members [dict get $::chains $chain]
  dict set ::chains $chain [linsert $members $i+1 [list clk [$spare getName]]]
  puts "eco: [$spare getName] joins chain $chain after [$inst getName], [format %.1f $best_distance] um away"
}

join_chain $control_flop $cancel_off
join_chain $snapshot_flop $cancel_snapshot

# Nets to route: new nets and those that lost a pin are routed again whole, and those must have been wired
# on Metal1 to Metal3 alone; a net that only gained pins keeps its wiring and gets a branch.
set rerouted [lsort -unique [concat $lost $created]]
set branched {}
foreach net [lsort -unique $gained] {
  if {[lsearch -exact $rerouted $net] < 0} {
    lappend branched $net
  }
}
foreach net $lost {
  if {[wire_top_level $net] > 3} {
    error "eco: [$net getName] loses a pin but is wired above Metal3"
  }
}
foreach net [concat $rerouted $branched] {
  if {[loads $net] > $max_fanout} {
    error "eco: [$net getName] drives [loads $net] loads"
  }
}

# Records for the routing, the own checks and the review
set record [open $flow_dir/eco_nets.tsv w]
puts $record "net\trouting\tloads"
foreach net $rerouted {
  puts $record "[$net getName]\tnew\t[loads $net]"
}
foreach net $branched {
  puts $record "[$net getName]\tbranch\t[loads $net]"
}
close $record

set record [open $flow_dir/eco_spares.tsv w]
puts $record "instance\tmaster\tuse"
foreach spare $used_spares {
  puts $record [join $spare \t]
}
close $record

set record [open $report_dir/scan_chains.tsv w]
puts $record $header
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    puts $record "$chain\t$position\t[join $member \t]"
    incr position
  }
}
close $record

puts "eco: [llength $used_spares] spares used, [llength $rerouted] nets routed again or new, [llength $branched] nets branched"
write_db $flow_dir/6_1_eco_netlist.odb
write_def $flow_dir/6_1_eco_netlist.def
