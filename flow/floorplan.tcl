# Floorplan: outline, macros, pins, scan flops and power grid

source [file dirname [info script]]/settings.tcl

read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set grid [expr {[$tech getManufacturingGrid] / double($dbu)}]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Cell area after scan insertion, for the utilization record
# The flops are swapped after the floorplan, so each one counts here with the area of its scan twin.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Outline
foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} { break }
}
set site_width [um [$site_object getWidth]]
set row_height [um [$site_object getHeight]]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
  error "floorplan: the core $core_width x $core_height um is not a whole number of sites and rows"
}
core_by_rows $site $core_margin $rows $sites

# The core's corner lands on the row grid, which can leave it off the margin.
set core_x0 [um [[$block getCoreArea] xMin]]
set core_y0 [um [[$block getCoreArea] yMin]]

# Tracks
# The cells' pins sit on a 0.48 by 0.42 grid on Metal1 to Metal5, which the technology pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# Macros by master
proc index_order {a b} {
  set left [regexp -all -inline {\d+} [$a getName]]
  set right [regexp -all -inline {\d+} [$b getName]]
  foreach x $left y $right {
    if {$x eq ""} { return -1 }
    if {$y eq ""} { return 1 }
    if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
  }
  return [string compare [$a getName] [$b getName]]
}

proc macros_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command index_order $found]
}

set rings [macros_of RM_IHPSG13_1P_2048x64_*]
set banks [macros_of RM_IHPSG13_2P_1024x32_*]
set tap_tables [concat [macros_of RM_IHPSG13_2P_256x32_*] [macros_of RM_IHPSG13_2P_512x32_*]]
set user_tables [macros_of RM_IHPSG13_1P_256x64_*]
set lanes [llength $banks]
if {[llength $rings] != 2 || [llength $tap_tables] != 1 || [llength $user_tables] != 1 || $lanes < 2 || $lanes > 4} {
  error "floorplan: expected 2 ring SRAMs, 2 to 4 banks, one tap table and one user table;\
    found [llength $rings], $lanes, [llength $tap_tables] and [llength $user_tables]"
}
set tap_table [lindex $tap_tables 0]
set user_table [lindex $user_tables 0]

proc width_of {inst} { return [um [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [um [[$inst getMaster] getHeight]] }

# Macro places in core coordinates, as {instance x y orientation}
# The SRAM pins lie on the bottom edge, so R0 turns them south (pins down) and MX north (pins up).
set places {}
set gap $macro_edge_gap

# West column: banks 2 and up on the south edge, pins up
# The wider centre channel lies in the south tier, where the bus and the register file meet the
# combiner, and the narrower one in the north tier, which carries only the tap and decided-bit inputs.
set x $gap
set south_top 0
foreach bank [lrange $banks 2 end] {
  lappend places [list $bank $x $gap MX]
  set x [expr {$x + [width_of $bank] + $macro_gap}]
  set south_top [expr {max($south_top, $gap + [height_of $bank])}]
}
set south_right [expr {$x - $macro_gap}]

# West column: the ring SRAMs on the north edge, pins down
set x $gap
set north_bottom $core_height
foreach ring $rings {
  set y [expr {$core_height - $gap - [height_of $ring]}]
  lappend places [list $ring $x $y R0]
  set x [expr {$x + [width_of $ring] + $macro_gap}]
  set north_bottom [expr {min($north_bottom, $y)}]
}
set north_right [expr {$x - $macro_gap}]

# East column against the east edge: bank 0 south, pins up; the user table above it, pins down across
# the channel; the tap table back to back with it, pins up; bank 1 north, pins down. The user table is
# the widest macro, and its overhang stands in the wide south channel.
set bank0 [lindex $banks 0]
set bank1 [lindex $banks 1]
set east_width [tcl::mathfunc::max [width_of $bank0] [width_of $bank1] [width_of $tap_table] [width_of $user_table]]
set east_left [expr {$core_width - $gap - $east_width}]
proc east_x {inst} {
  return [expr {$::core_width - $::gap - [width_of $inst]}]
}
set bank0_top [expr {$gap + [height_of $bank0]}]
lappend places [list $bank0 [east_x $bank0] $gap MX]
set user_bottom [expr {$bank0_top + $pin_channel}]
lappend places [list $user_table [east_x $user_table] $user_bottom R0]
set tap_bottom [expr {$user_bottom + [height_of $user_table] + $back_gap}]
lappend places [list $tap_table [east_x $tap_table] $tap_bottom MX]
set tables_top [expr {$tap_bottom + [height_of $tap_table]}]
set bank1_bottom [expr {$core_height - $gap - [height_of $bank1]}]
lappend places [list $bank1 [east_x $bank1] $bank1_bottom R0]

# Channels that pin edges face
set channels [dict create \
  "ring band" [expr {$north_bottom - $south_top}] \
  "bank 0 to user table" $pin_channel \
  "tap table to bank 1" [expr {$bank1_bottom - $tables_top}] \
  "centre, south tier" [expr {[east_x $user_table] - $south_right}] \
  "centre, north tier" [expr {[east_x $bank1] - $north_right}]]
dict for {name width} $channels {
  if {$width < $min_channel} {
    error "floorplan: channel $name is [format %.1f $width] um, under $min_channel um"
  }
}

foreach place $places {
  lassign $place inst x y orientation
  set x [expr {$core_x0 + floor($x / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_y0 + floor($y / $grid + 1e-6) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Keep-outs
# Rows stop a halo short of every macro, and the narrow gaps between neighbours get none. Global
# placement does not read the cut rows, so each halo also gets a placement blockage.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set core_box [$block getCoreArea]
foreach place $places {
  set box [[lindex $place 0] getBBox]
  create_blockage -region [list \
    [expr {max([um [$core_box xMin]], [um [$box xMin]] - $macro_halo)}] \
    [expr {max([um [$core_box yMin]], [um [$box yMin]] - $macro_halo)}] \
    [expr {min([um [$core_box xMax]], [um [$box xMax]] + $macro_halo)}] \
    [expr {min([um [$core_box yMax]], [um [$box yMax]] + $macro_halo)}]]
}

# Pins by edge
# West: samples into the ring band. East: cleaned samples at the channel below bank 1.
# North: taps and decided bits above the centre channel. South: bus, clocks, resets and test below it.
proc die_x {x} { return [expr {$::core_x0 + $x}] }
proc die_y {y} { return [expr {$::core_y0 + $y}] }
set edge_sets [list \
  left [list [die_y [expr {$south_top + $pin_edge_margin}]] [die_y [expr {$north_bottom - $pin_edge_margin}]]] \
    {rx_*} \
  right [list [die_y [expr {$tables_top + $pin_edge_margin}]] [die_y [expr {$bank1_bottom - $pin_edge_margin}]]] \
    {cln_*} \
  top [list [die_x [expr {$north_right + $pin_edge_margin}]] [die_x [expr {[east_x $bank1] - $pin_edge_margin}]]] \
    {tap_* dec_*} \
  bottom [list [die_x [expr {$south_right + $pin_edge_margin}]] [die_x [expr {[east_x $bank0] - $pin_edge_margin}]]] \
    {s_axi_* irq clk rst_n axi_aclk axi_aresetn test_mode scan_*}]
set placed_ports {}
foreach {edge span patterns} $edge_sets {
  set ports {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
  }
  if {[llength $ports] == 0} {
    error "floorplan: no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $ports -region $edge:[format %.2f-%.2f {*}$span]
  lappend placed_ports {*}$ports
}
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[$bterm getName] ni $placed_ports} { lappend loose [$bterm getName] }
}
if {[llength $loose] > 0} {
  error "floorplan: ports without an edge: $loose"
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Floorplan record
set free_area [expr {$core_width * $core_height - $macro_area}]
set record [open $report_dir/floorplan.txt w]
puts $record "core_width_um [format %.2f $core_width]"
puts $record "core_height_um [format %.2f $core_height]"
puts $record "die_width_um [format %.2f $die_width]"
puts $record "die_height_um [format %.2f $die_height]"
puts $record "cell_area_um2 [format %.1f $cell_area]"
puts $record "scan_flops $flops"
puts $record "macro_area_um2 [format %.1f $macro_area]"
puts $record "utilization_pct [format %.2f [expr {100.0 * $cell_area / $free_area}]]"
dict for {name width} $channels {
  puts $record "channel \"$name\" [format %.1f $width]"
}
foreach inst [concat $rings $banks $tap_tables $user_tables] {
  set box [$inst getBBox]
  puts $record "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient]\
    [format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]"
}
close $record
save_stage 1_1_floorplan

source [file dirname [info script]]/scan_swap.tcl
save_stage 1_2_scan_swap

source [file dirname [info script]]/grid.tcl
save_stage 1_3_grid
