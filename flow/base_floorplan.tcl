# Frozen floorplan of the base: its final database without cells, nets or wires other than the grid

source [file dirname [info script]]/settings.tcl

read_kit
read_db $::env(FLOW_BASE_DB)

set block [ord::get_db_block]
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setNonDefaultRule NULL
  $net setSigType SIGNAL
}

puts "base floorplan: [llength [$block getInsts]] macros kept, $removed cells left out"
write_def $flow_dir/base_floorplan.def

# The clock trees' routing rules are made again with the new trees, so they are left out of the DEF.
set file [open $flow_dir/base_floorplan.def]
set text [read $file]
close $file
regsub {NONDEFAULTRULES [0-9]+ ;.*?END NONDEFAULTRULES\n} $text {} text
set file [open $flow_dir/base_floorplan.def w]
puts -nonewline $file $text
close $file
