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

# Registers in the fanin of the macro's data and control inputs, walked back
# through the nets and the combinational cells
proc launching_registers { macro } {
  set registers [dict create]
  set seen [dict create]
  set pending {}
  foreach iterm [$macro getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
         && ![get_property [get_pins [$macro getName]/[[$iterm getMTerm] getName]] is_register_clock] } {
      lappend pending [$iterm getNet]
    }
  }
  while { [llength $pending] > 0 } {
    set net     [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "OUTPUT" } {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if { [$master getType] eq "BLOCK" } {
        continue
      }
      if { [$master isSequential] } {
        dict set registers [$driver getName] $driver
        continue
      }
      foreach input [$driver getITerms] {
        if { [$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && [$input getSigType] ni {POWER GROUND} } {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [dict values $registers]
}
