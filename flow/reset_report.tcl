# Slew at every flop's reset pin on the final layout at the slow corner

source [file dirname [info script]]/settings.tcl
load_stage 6_final
tool_setup
set_propagated_clock [all_clocks]

# Wires from the sign-off's parasitics where given, else from the flow's extraction
# The sign-off scales capacitance by 1.12 and adds via resistance, so its slews at the reset pins read about
# 8% above the flow's.
if {[info exists ::env(RESET_SPEF)] && $::env(RESET_SPEF) ne ""} {
  read_spef $::env(RESET_SPEF)
  set wires "parasitics $::env(RESET_SPEF)"
} else {
  extract_for_timer $::env(FLOW_RCX)
  set wires "extraction $::env(FLOW_RCX)"
}

# Pins behind tie cells are listed too, though they never switch and their slews mean nothing.
set pins [get_pins -hierarchical */RESET_B]
if {[llength $pins] == 0} {
  error "no RESET_B pin in $flow_dir/6_final.odb"
}
set slew_file $report_dir/breakdown/reset_slew.tsv
if {[info exists ::env(RESET_SLEW_FILE)]} {
  set slew_file $::env(RESET_SLEW_FILE)
}
file mkdir [file dirname $slew_file]
set out [open $slew_file w]
puts $out "# $wires"
puts $out "pin\tnet\tslew_rise_ns\tslew_fall_ns"
foreach pin $pins {
  set net [get_property $pin net]
  puts $out [join [list [get_full_name $pin] [expr {$net eq "" ? "" : [get_full_name $net]}] \
    [format %.4f [get_property $pin slew_max_rise]] [format %.4f [get_property $pin slew_max_fall]]] \t]
}
close $out
puts "reset pins: [llength $pins] written to $slew_file"
