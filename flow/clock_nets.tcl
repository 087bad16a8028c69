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

# Macro group of an SRAM instance, by its place in the hierarchy
proc sram_group { name } {
  foreach { pattern group } {
    u_param_buffer.*    banks
    u_position_table.*  positions
    u_triangle_buffer.* records
  } {
    if { [string match $pattern $name] } {
      return $group
    }
  }
  error "sram_group: $name lies in no macro group"
}
