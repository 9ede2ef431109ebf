# Clock arrival at a pin, read from the timer, shared by the clock tree and its report

# Midway between the early and the late arrival of the rising edge of clock at pin, in the given corner,
# taken relative to that edge; empty where the edge does not arrive there.
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set edge [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
      return [expr {($early + $late) / 2.0 - $edge}]
    }
  }
  return ""
}

# Register clock pins of a clock: a dict of "flops" and "macros", each a list of pins. Clock gates are
# no sinks of the tree and are left out.
proc clock_sinks {clock} {
  set sinks [dict create flops {} macros {}]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      dict lappend sinks macros $pin
    } else {
      dict lappend sinks flops $pin
    }
  }
  return $sinks
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
