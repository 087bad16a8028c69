# ==============================================================================
# clock_nets.tcl
# Clock gates and divider gate found by query
# ==============================================================================

proc clock_gates { } {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  return $gates
}

proc divider_gates { } {
  set gates {}
  foreach gate [clock_gates] {
    if { [string match *u_divider_gate* [$gate getName]] } {
      lappend gates $gate
    }
  }
  return $gates
}
