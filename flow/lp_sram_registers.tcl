# Registers that take an SRAM's read data straight from its pin are placed beside the pin before global
# placement and held there while it runs. An SRAM output may drive only 64 fF, and a register that the placer
# draws towards its loads leaves a wire that repair cannot buffer close enough to the pin.

set sram_register_cells {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} { continue }
  set box [$macro getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} { lappend loads $load }
    }
    if {[llength $loads] != 1} { continue }
    set load [lindex $loads 0]
    set register [$load getInst]
    if {[$load getMTerm] eq "NULL" || [[$load getMTerm] getName] ne "D"} { continue }
    if {![dict exists $::scan_masters [[$register getMaster] getName]]} { continue }
    if {[$register getPlacementStatus] eq "LOCKED"} { continue }
    lassign [$iterm getAvgXY] found x y
    set gap [expr {round(($macro_halo + 2.0) * $dbu)}]
    set y [expr {$y < $middle ? [$box yMin] - $gap - [[$register getMaster] getHeight] : [$box yMax] + $gap}]
    $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
    $register setPlacementStatus LOCKED
    lappend sram_register_cells $register
  }
}
puts "SRAM read registers: [llength $sram_register_cells] held beside their pins"
