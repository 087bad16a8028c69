# ==============================================================================
# clock_trunk.tcl
# Clock trunk, divider gate and SRAM clock gates
# ==============================================================================

source $::env(FLOW_DIR)/clock_nets.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc center { box } {
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
               [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# The platform estimates clock wires at 51 ohm/um, while the tree routes on
# M5 and above with 19 ohm/um or less.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock gates
# ------------------------------------------------------------------------------

# Every macro clock pin hangs on the gated clock of a gate of its own, which
# the tree builder would balance with the register gates, well ahead of the
# registers. The gates leave the clock net here and become a stage of each
# macro's tap after the register tree is built (cts_repair.tcl).
set clock_port [$block findBTerm $::env(CLOCK_PORT)]
set clock_net  [$clock_port getNet]
set ::sram_clock_pins {}
set ::sram_gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set macro [$inst getName]
  set gated {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
      continue
    }
    if { [string match ICG* [[[[$net getFirstOutput] getInst] getMaster] getName]] } {
      lappend gated $iterm
    }
  }
  if { [llength $gated] != 1 } {
    utl::error FLW 944 "$macro has [llength $gated] pins on a clock gate, where its clock pin\
      must hang on one."
  }
  set pin  [lindex $gated 0]
  set net  [$pin getNet]
  set gate [[$net getFirstOutput] getInst]
  if { [llength [$net getITerms]] != 2 } {
    utl::error FLW 946 "The gate [$gate getName] of $macro drives more than its macro."
  }
  if { [[$gate findITerm CLK] getNet] ne $clock_net } {
    utl::error FLW 947 "The gate [$gate getName] of $macro is not clocked by $::env(CLOCK_PORT)."
  }
  lappend ::sram_clock_pins $pin
  lappend ::sram_gates $gate
}
if { [llength $::sram_gates] != $::env(SRAM_COUNT) } {
  utl::error FLW 960 "Expected $::env(SRAM_COUNT) gated SRAM clock pins on $::env(CLOCK_PORT),\
    found [llength $::sram_gates]."
}
foreach gate $::sram_gates {
  [$gate findITerm CLK] disconnect
}

# ------------------------------------------------------------------------------
# Root
# ------------------------------------------------------------------------------

# The root goes where the farthest sink is nearest in Manhattan distance,
# at the centre of the sinks' bounding box turned by 45 degrees rather than
# the centre of the register mass.
set sink_points {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend sink_points [center [$inst getBBox]]
  }
}
foreach iterm $::sram_clock_pins {
  lappend sink_points [center [$iterm getBBox]]
}
set u_min 1e9
set u_max -1e9
set v_min 1e9
set v_max -1e9
foreach point $sink_points {
  lassign $point x y
  set u_min [expr { min($u_min, $x + $y) }]
  set u_max [expr { max($u_max, $x + $y) }]
  set v_min [expr { min($v_min, $x - $y) }]
  set v_max [expr { max($v_max, $x - $y) }]
}
set u [expr { ($u_min + $u_max) / 2 }]
set v [expr { ($v_min + $v_max) / 2 }]
set root_x [expr { ($u + $v) / 2 }]
set root_y [expr { ($u - $v) / 2 }]
set reach  [expr { max($u_max - $u_min, $v_max - $v_min) / 2 }]

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# Buffers along an L from the clock pin north to the root's row, then east
# to the root, evenly spaced. The first stands at the pin, the last at the
# root and drives the tree.
lassign [center [$clock_port getBBox]] pin_x pin_y
set pin_y   [expr { $pin_y + $::env(CLOCK_TRUNK_START_UM) }]
set rise    [expr { abs($root_y - $pin_y) }]
set run     [expr { abs($root_x - $pin_x) }]
set length  [expr { $rise + $run }]
set steps   [expr { max(1, int(ceil($length / $::env(CLOCK_TRUNK_STEP_UM)))) }]
set master  [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
if { $master eq "NULL" } {
  utl::error FLW 961 "No trunk cell $::env(CLOCK_TRUNK_CELL)."
}

set loads {}
foreach iterm [$clock_net getITerms] {
  lappend loads $iterm
}

set trunk {}
set input_net $clock_net
for { set step 0 } { $step <= $steps } { incr step } {
  set along [expr { $length * $step / $steps }]
  if { $along <= $rise } {
    set x $pin_x
    set y [expr { $pin_y + ($root_y > $pin_y ? $along : -$along) }]
  } else {
    set x [expr { $pin_x + ($root_x > $pin_x ? 1 : -1) * ($along - $rise) }]
    set y $root_y
  }
  set buffer [odb::dbInst_create $block $master "clock_trunk_buffer_$step"]
  set net    [odb::dbNet_create $block [expr { $step == $steps ? "clock_root" : "clock_trunk_$step" }]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  set width [microns [$master getWidth]]
  $buffer setLocation [dbu [expr { $x - $width / 2 }]] [dbu $y]
  $buffer setPlacementStatus PLACED
  lappend trunk $buffer
  set input_net $net
}
set root_net $input_net

foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root_net
}

# ------------------------------------------------------------------------------
# Divider gate
# ------------------------------------------------------------------------------

# The AXI registers lie north of the root along the north edge, so the AXI
# branch leaves the trunk at the root. The divider gate stands beside the
# root buffer and hangs on the root net like any other clock gate, so that
# the tree builder balances clk_axi with clk_core.
set dividers [divider_gates]
if { [llength $dividers] != 1 } {
  utl::error FLW 962 "Expected one divider gate, found [llength $dividers]."
}
set divider [lindex $dividers 0]
if { [[$divider findITerm CLK] getNet] ne $root_net } {
  utl::error FLW 963 "The divider gate is not clocked by $::env(CLOCK_PORT)."
}
set root_box [[lindex $trunk end] getBBox]
$divider setLocation [expr { [$root_box xMax] + [dbu 1.0] }] [$root_box yMin]
$divider setPlacementStatus PLACED

# ------------------------------------------------------------------------------
# Legalize and hold
# ------------------------------------------------------------------------------

global_connect
detailed_placement
foreach inst [concat $trunk [list $divider]] {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# Trunk nets on M6 and M7 at double width and spacing
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk_nets [list $clock_net]
foreach buffer [lrange $trunk 0 end-1] {
  lappend trunk_nets [[$buffer findITerm Y] getNet]
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setDoNotTouch 1
}
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)

lassign [center [[lindex $trunk 0] getBBox]] first_x first_y
lassign [center $root_box] last_x last_y
utl::info FLW 964 [format "Clock trunk: %d buffers from %.1f %.1f to the root at %.1f %.1f\
  (%.1f um), farthest sink %.1f um from the root." \
  [llength $trunk] $first_x $first_y $last_x $last_y $length $reach]
