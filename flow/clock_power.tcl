# ==============================================================================
# clock_power.tcl
# Clock power of the workload by net class
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB).odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/timing_modes.tcl
set_mode func

if { [design_is_routed] } {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block  [ord::get_db_block]
set report $::env(REPORTS_DIR)/$::env(STAGE_DB)_clock_power.rpt

# ------------------------------------------------------------------------------
# Enable duty of each clock gate
# ------------------------------------------------------------------------------

# Share of cycles in which each gate is open in the sign-off workload, read
# from the activity of the sign-off power analysis of release 1.0. A clone
# takes its gate's share. The macro gates of release 2.1 open in the
# cycles that the gate check counts as enabled (1,562 or 1,551 of 2,824).
set gate_duty [list \
  {u_param_buffer.g_bank\[*\].u_bank.u_clock_gate.u_cell*} 0.5531 \
  {u_position_table.u_sram*.u_clock_gate.u_cell*}      0.5531 \
  {u_triangle_buffer.u_record_*.u_clock_gate.u_cell*}  0.5492 \
  {g_lane\[*\].u_lane.u_stage*_gate.u_cell*}          0.8659 \
  {u_param_write.g_bank\[*\].u_gate.u_cell*}          0.1041 \
  {u_quad_fetch.g_hold\[*\].u_hold_gate.u_cell*}      0.0 \
  {u_quad_fetch.g_response\[*\].u_response_gate.u_cell*} 0.5524 \
  {u_clock_reset.u_divider_gate.u_cell*}              0.5 ]

proc gate_share { name } {
  set plain [string map {\\ {}} $name]
  foreach { pattern duty } $::gate_duty {
    if { [string match $pattern $plain] } {
      return $duty
    }
  }
  utl::error FLW 990 "Clock gate $name has no enable duty."
}

# ------------------------------------------------------------------------------
# Clock nets from the port
# ------------------------------------------------------------------------------

# Each net gets the share of cycles in which it toggles: 1 above every gate,
# else that of the nearest gate above it. The divider halves the rate.
set period  [get_property [get_clocks clk_core] period]
set shares  [dict create]
set by_share [dict create]
set classes [dict create]
set pending [list [list [[$block findBTerm $::env(CLOCK_PORT)] getNet] 1.0 ungated]]
while { [llength $pending] > 0 } {
  lassign [lindex $pending 0] net share class
  set pending [lrange $pending 1 end]
  if { $net eq "NULL" || [dict exists $shares [$net getName]] } {
    continue
  }
  dict set shares [$net getName] $share
  foreach iterm [$net getITerms] {
    dict lappend by_share $share "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB)} $master] } {
      dict set classes [$inst getName] [list $class $share]
      lappend pending [list [[$inst findITerm Y] getNet] $share $class]
    } elseif { [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
      set gate_duty_share [gate_share [$inst getName]]
      if { [string match *u_divider_gate* [$inst getName]] } {
        set below [expr { $share * $gate_duty_share }]
        set below_class $class
      } else {
        set below $gate_duty_share
        set below_class gated
      }
      dict set classes [$inst getName] [list gate $share]
      lappend pending [list [[$inst findITerm GCLK] getNet] $below $below_class]
    }
  }
}

# Inputs stay still, so that a register's internal power is that of its
# clock pin alone. Each gate's enable toggles as it opens and closes. A
# global activity would override the clock pins' own.
set_power_activity -input -activity 0 -duty 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set duty [gate_share [$gate getName]]
  set transitions [expr { 2.0 * min($duty, 1.0 - $duty) }]
  set_power_activity -pins [sta::find_pin "[$gate getName]/ENA"] \
    -density [expr { $transitions / $period }] -duty $duty
}

dict for { share names } $by_share {
  set pins [lmap name $names { sta::find_pin $name }]
  if { [lsearch -exact $pins NULL] >= 0 || [lsearch -exact $pins {}] >= 0 } {
    utl::error FLW 992 "A clock pin of the database is unknown to the timer."
  }
  set_power_activity -pins $pins -density [expr { 2.0 * $share / $period }] -duty [expr { 0.5 * $share }]
}

# ------------------------------------------------------------------------------
# Power by class
# ------------------------------------------------------------------------------

set scene [sta::cmd_scene]
set sums [dict create]
foreach name {trunk ungated gates gated registers} {
  dict set sums $name [list 0 0.0 0.0 0.0]
}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if { [dict exists $classes $name] } {
    set class [lindex [dict get $classes $name] 0]
    if { [string match clock_trunk_buffer_* $name] } {
      set class trunk
    } elseif { $class eq "gate" } {
      set class gates
    }
  } elseif { [string match SDFH* $master] || [string match DFF* $master] } {
    set class registers
  } else {
    continue
  }
  lassign [sta::instance_power [sta::find_instance $name] $scene] internal switching leakage total
  lassign [dict get $sums $class] count sum_internal sum_switching sum_total
  dict set sums $class [list [incr count] [expr { $sum_internal + $internal }] \
    [expr { $sum_switching + $switching }] [expr { $sum_total + $total }]]
}

set stream [open $report w]
puts $stream "Clock power of $::env(STAGE_DB) at the typical corner, workload activity of the clock nets"
puts $stream ""
puts $stream [format "%-34s %8s %12s %12s %12s" class cells "internal mW" "switching mW" "total mW"]
set tree_total 0.0
foreach { name title } {trunk "trunk" ungated "ungated tree buffers" gates "clock gates and clones" \
                         gated "gated tree buffers" registers "register clock pins"} {
  lassign [dict get $sums $name] count internal switching total
  puts $stream [format "%-34s %8d %12.3f %12.3f %12.3f" $title $count [expr { $internal * 1e3 }] \
    [expr { $switching * 1e3 }] [expr { $total * 1e3 }]]
  if { $name ne "registers" } {
    set tree_total [expr { $tree_total + $total }]
  }
}
puts $stream ""
puts $stream [format "clock tree power %.3f mW (trunk, tree buffers and gates)" [expr { $tree_total * 1e3 }]]
close $stream
report_power -scene $::env(CORNERS)
utl::info FLW 991 [format "Clock tree power %.3f mW, report %s" [expr { $tree_total * 1e3 }] $report]
