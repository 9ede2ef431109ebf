# Scan flops in place of the plain ones
#
# Each flop is replaced by its scan twin under the same name, with every pin kept and the scan enable
# on SCE. SCD stays open until the chains are stitched by location after global placement.

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $scan_twins [$master getName]]} { continue }
  set twin [$db findMaster [dict get $scan_twins [$master getName]]]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"
