# Drive of the gates into the SRAMs
#
# An SRAM input may see at most 0.6 ns of slew. Repair keeps every net within the cells' own limits, but the
# netlist's single-drive gates into the SRAMs, fed by single-drive gates with several loads, reached 0.64 ns
# there at sign-off, and repair cannot mend a slew that comes from the gate's own inputs. Every single-drive gate
# that drives an SRAM input, or feeds such a gate, therefore takes the double drive, and is kept from the later
# repairs, which size cells for area once timing is met.

proc stronger_master {gate} {
  set name [[$gate getMaster] getName]
  set stronger [regsub {_1$} $name _2]
  if {$stronger eq $name} { return NULL }
  return [[ord::get_db] findMaster $stronger]
}

proc size_sram_input_cones {block} {
  set drivers {}
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} { continue }
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [lsearch -exact $drivers [$driver getInst]] < 0} {
        lappend drivers [$driver getInst]
      }
    }
  }
  set sized 0
  set kept 0
  foreach gate $drivers {
    set cone [list $gate]
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} { lappend cone [$driver getInst] }
    }
    foreach cell $cone {
      if {[[$cell getMaster] getType] eq "BLOCK" || [$cell isDoNotTouch]} { continue }
      set master [stronger_master $cell]
      if {$master ne "NULL"} {
        $cell swapMaster $master
        incr sized
      }
      $cell setDoNotTouch 1
      incr kept
    }
  }
  puts "SRAM inputs: $sized single-drive gates into the SRAMs or ahead of them take the double drive, $kept kept"
}

# On the extracted routes, the gates behind an SRAM input whose slew is still over the aim take the next drive,
# from the gate at the pin back through the gates whose own output slew is over input_aim, up to three gates
# deep, for a few rounds.
proc next_drive {gate} {
  set name [[$gate getMaster] getName]
  if {![regexp {^(.*)_(\d+)$} $name -> base drive]} { return NULL }
  foreach larger {2 4 8} {
    if {$larger > $drive} {
      set master [[ord::get_db] findMaster ${base}_$larger]
      if {$master ne "NULL"} { return $master }
    }
  }
  return NULL
}

proc mend_sram_input_slews {block aim input_aim rounds} {
  set sram_inputs {}
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} { continue }
    foreach iterm [$macro getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend sram_inputs [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set mended 0
  for {set round 0} {$round < $rounds} {incr round} {
    set slow {}
    foreach pin $sram_inputs {
      if {[get_property $pin slew_max] > $aim} { lappend slow $pin }
    }
    puts "SRAM inputs: round $round, [llength $slow] pins over $aim ns"
    if {[llength $slow] == 0} { break }
    foreach pin $slow {
      set pins [list $pin]
      for {set depth 0} {$depth < 3 && [llength $pins] > 0} {incr depth} {
        set next {}
        foreach load $pins {
          set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction==output"]
          if {[llength $driver] != 1} { continue }
          if {$depth > 0 && [get_property $driver slew_max] <= $input_aim} { continue }
          set gate [sta::sta_to_db_inst [get_cells -of_objects $driver]]
          if {[[$gate getMaster] getType] eq "BLOCK"} { continue }
          set master [next_drive $gate]
          if {$master ne "NULL"} {
            $gate setDoNotTouch 0
            $gate swapMaster $master
            $gate setDoNotTouch 1
            incr mended
          }
          foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
            lappend next $input
          }
        }
        set pins $next
      }
    }
  }
  puts "SRAM inputs: $mended gates take a stronger drive on the extracted routes"

  # Where the wire itself slows the edge, a buffer beside the pin drives it.
  set buffered 0
  foreach pin $sram_inputs {
    if {[get_property $pin slew_max] <= $aim} { continue }
    set iterm [sta::sta_to_db_pin $pin]
    set macro [$iterm getInst]
    set box [$macro getBBox]
    lassign [$iterm getAvgXY] found x y
    set gap [expr {round(($::macro_halo + 2.0) * $::dbu)}]
    set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $gap : [$box yMax] + $gap}]
    insert_buffer -buffer_cell $::sram_input_buffer -load_pins $pin \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name sram_input_buffer_$buffered -net_name sram_input_$buffered
    incr buffered
  }
  puts "SRAM inputs: $buffered pins still over $aim ns take a buffer beside them"
}
