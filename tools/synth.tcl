# Synthesis at the slow corner, driven by tools.mk

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set top [setting SYNTH_TOP quinag_pic]
set out [setting SYNTH_OUT build/synth]
file mkdir $out/reports

set_thread_count [setting SYNTH_THREADS 8]

# Libraries
# The first library sets the units, so the standard cells come before the SRAM views.
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
set_dont_use [setting SYNTH_DONT_USE]

# Registers
# Registers keep their RTL names and polarity, and none is dropped for being constant or equal to
# another, so that the sign-off RTL check and the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Unit boundaries
# Logic is optimised across the boundaries, and each cell is then grouped into the unit it came from,
# so that the flat netlist names carry the unit for the cell count.
set_keep_hierarchy -all -across

# Sources
set read_options [list -top $top]
set lanes [setting SYNTH_LANES]
if {$lanes ne ""} {
  lappend read_options -parameter LANES=$lanes
}
read_rtl {*}$read_options {*}[setting SYNTH_RTL]

# Constraints
set sdc [setting SYNTH_SDC]
if {$sdc ne "" && [file exists $sdc]} {
  read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] $sdc
} else {
  flow_warning "no constraints file, the netlist is built for area"
}

# Clock gates
# The RTL instantiates its gates, and an always-enabled one would otherwise be removed.
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# Build
set synth_options {}
if {[setting SYNTH_REFERENCE 0]} {
  lappend synth_options -stages $out/stages
}
synthesize {*}$synth_options

# Results
report_results > $out/reports/results.txt
report_estimate > $out/reports/estimate.txt
report_cell_usage > $out/reports/cells_by_module.txt
report_cell_usage -flat > $out/reports/cells.txt
report_checks -path_count 20 > $out/reports/paths.txt
write_register_record -flat $out/reports/registers.tsv
write_netlist -flat -paths $out/$top.v
