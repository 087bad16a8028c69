# ==============================================================================
# eco_repair.tcl
# Slew, setup and hold repair of an ECO's paths on extracted wires
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ROUTED_ODB)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/timing_modes.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/hold_repair.tcl
source $::env(FLOW_DIR)/scan_cells.tcl
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN_PS)
set block [ord::get_db_block]

proc report_slack { label } {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    utl::info ECO 80 [format "%-8s %-12s setup %8.1f ps  hold %8.1f ps" $label $name \
      [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
  }
}

# Pins of every signal net, to find the nets that the repair changes
proc net_pins { } {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_slack routed
set before [net_pins]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The start layouts hold at least 6.7 ps at FF on these wires, so the hold
# margin below that leaves every endpoint alone that the ECO did not reach. Start cells stay fixed while the new buffers
# are legalized, and the fill is taken out around them and put back.
set fill_masters $::env(FILL_CELLS)
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $fill_masters } {
    odb::dbInst_destroy $inst
  }
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

# Only the ECO's cells may change: every start cell is held, so that no
# register or clock pin moves and the start paths keep their cells.
set touch_kept [dict create]
foreach inst [$block getInsts] {
  dict set touch_kept [$inst getName] [$inst isDoNotTouch]
  if { ![string match eco2_* [$inst getName]] || [is_register_master [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
  }
}
# Slew and capacitance on the nets that the ECO's cells drive, with the
# route repair's margin, since sign-off reads a long wire slower than this
# extraction. A new flip-flop's output can run to a far chain link. Every
# other net is held.
set eco_cells [dict create]
set stream [open $::env(ECO_ADDED)]
foreach line [split [read $stream] "\n"] {
  if { [llength $line] > 0 } {
    dict set eco_cells [lindex $line 0] 1
  }
}
close $stream
set held_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] } {
    continue
  }
  set eco_driven 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [dict exists $eco_cells [[$iterm getInst] getName]] } {
      set eco_driven 1
      break
    }
  }
  if { !$eco_driven } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
foreach net $held_nets {
  $net setDoNotTouch 0
}

repair_timing_helper -setup
repair_timing_helper -hold
foreach inst [$block getInsts] {
  if { [dict exists $touch_kept [$inst getName]] } {
    $inst setDoNotTouch [dict get $touch_kept [$inst getName]]
  }
}

foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT_UM)
if { [catch { check_placement -verbose } message] } {
  utl::error ECO 81 "Placement of the repair is not legal: $message"
}
set added {}
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } {
    $inst setPlacementStatus [dict get $start_cells [$inst getName]]
  } else {
    lappend added $inst
  }
}
filler_placement $fill_masters
global_connect

# ------------------------------------------------------------------------------
# Lists
# ------------------------------------------------------------------------------

set after [net_pins]
set changed {}
dict for { name pins } $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
    lappend changed $name
  }
}
utl::info ECO 82 "Repair: [llength $added] cells added, [llength $changed] nets changed."

set stream [open $::env(ECO_REPAIR_NETS) w]
foreach name [lsort $changed] {
  puts $stream $name
}
close $stream

set stream [open $::env(ECO_REPAIR_ADDED) w]
foreach inst $added {
  puts $stream [list [$inst getName] [[$inst getMaster] getName]]
}
close $stream

write_db $::env(ECO_REPAIRED_ODB)
