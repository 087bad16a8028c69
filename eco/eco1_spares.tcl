# ==============================================================================
# eco1_spares.tcl
# ECO 1, culling by facing, wired from spare cells
# ==============================================================================

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

proc instance { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error ECO 1 "No instance $name."
  }
  return $inst
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    utl::error ECO 2 "[$inst getName]/$pin is not connected."
  }
  return $net
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc master { inst } {
  return [[$inst getMaster] getName]
}

# The driver of a net, which must be a cell of the given kind
proc driver_of { net pattern what } {
  set inst [driver $net]
  if { $inst eq "" || ![regexp $pattern [master $inst]] } {
    utl::error ECO 3 "$what: [$net getName] is driven by [expr { $inst eq {} ? {nothing} : [master $inst] }], not $pattern."
  }
  return $inst
}

# Follows a net back through buffers, hold cells and inverters. Returns the
# net where the chain starts and the number of inversions on the way.
proc trace_back { net } {
  set inversions 0
  while { 1 } {
    set inst [driver $net]
    if { $inst eq "" || ![regexp {^(BUF|HB|INV)} [master $inst]] } {
      return [list $net $inversions]
    }
    if { [string match INV* [master $inst]] } {
      incr inversions
    }
    set net [pin_net $inst A]
  }
}

# The first net behind a chain of buffers and hold cells
proc through_buffers { net } {
  while { 1 } {
    set inst [driver $net]
    if { $inst eq "" || ![regexp {^(BUF|HB)} [master $inst]] } {
      return $net
    }
    set net [pin_net $inst A]
  }
}

# Two nets that must carry one signal in the given polarities
proc expect_pair { true_net inverted_net what } {
  lassign [trace_back $true_net] root inversions
  if { $inversions % 2 != 0 } {
    utl::error ECO 13 "$what: [$true_net getName] is inverted from [$root getName]."
  }
  expect_source $inverted_net $root 1 "$what, inverted"
}

# A net that must be the given root, inverted or not
proc expect_source { net root inverted what } {
  lassign [trace_back $net] start inversions
  if { $start ne $root || $inversions % 2 != $inverted } {
    utl::error ECO 4 "$what: [$net getName] traces to [$start getName] with $inversions inversions."
  }
}

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    utl::error ECO 5 "No net on port $name."
  }
  return [$bterm getNet]
}

# The output of an inverter that a net drives
proc inverted_load { net what } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm getIoType] eq "INPUT" && [string match INV* [master $inst]] } {
      return [pin_net $inst Y]
    }
  }
  utl::error ECO 6 "$what: no inverter on [$net getName]."
}

proc flop { name } {
  set inst [instance $name]
  if { ![string match SDFH* [master $inst]] } {
    utl::error ECO 7 "$name is [master $inst], not a scan flip-flop."
  }
  return $inst
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Roles of a spare group by the function that the patch asks for
set ::roles {
  inv   {inv0 inv1}
  buf   {buf0}
  bufx4 {buf1}
  nand  {nand0}
  nor   {nor0}
  aoi21 {aoi0}
  oai21 {oai0}
  aoi22 {aoi1}
  oai22 {oai1}
  xor   {xor0}
  mux   {mux0}
  flop  {flop0 flop1}
}
set ::used    [dict create]
set ::changed [dict create]
set ::patch   {}

# The clock of a spare flop: clk_axi where its tree leads to the divider
# gate, else clk_core
proc on_clk_axi { inst } {
  set net [pin_net $inst CLK]
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set source [driver $net]
    if { $source eq "" } {
      return 0
    }
    if { [string match ICG* [master $source]] } {
      return [string match *u_divider_gate* [$source getName]]
    }
    set net [pin_net $source A]
  }
  return 0
}

# The nearest unused spare of a function to a point in microns
set ::spares {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_g[0-9]+_([a-z]+[0-9])$} [$inst getName] -> role] } {
    lappend ::spares [list $inst $role {*}[center $inst]]
  }
}
utl::info ECO 14 "[llength $::spares] spare cells in the design."

proc take { function x y { clock "" } } {
  set best {}
  set best_distance 0
  set px [ord::microns_to_dbu $x]
  set py [ord::microns_to_dbu $y]
  foreach spare $::spares {
    lassign $spare inst role cx cy
    if { $role ni [dict get $::roles $function] || [dict exists $::used [$inst getName]] } {
      continue
    }
    if { $clock ne "" && [on_clk_axi $inst] != ($clock eq "clk_axi") } {
      continue
    }
    set distance [expr { abs($cx - $px) + abs($cy - $py) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error ECO 8 "No spare $function left near $x $y."
  }
  dict set ::used [$best getName] $function
  $best setDoNotTouch 0
  utl::info ECO 9 [format "%-8s %-24s %6.1f um from %.1f %.1f" $function [$best getName] \
    [ord::dbu_to_microns $best_distance] $x $y]
  return $best
}

proc mark { net } {
  dict set ::changed [$net getName] $net
}

# Moves a pin to a net. The pin's old net loses it and is routed again.
proc wire { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old   [$iterm getNet]
  if { $old ne "NULL" } {
    $old setDoNotTouch 0
    mark $old
    $iterm disconnect
  }
  $iterm connect $net
  mark $net
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] "eco1_$name"]
  lappend ::patch $net
  mark $net
  return $net
}

# A spare gate: its output on a new net, its inputs on the nets given
proc gate { function name x y inputs } {
  set inst [take $function $x $y]
  set out  [new_net $name]
  wire $inst Y $out
  foreach { pin net } $inputs {
    wire $inst $pin $net
  }
  return $out
}

proc location_of { name } {
  lassign [center [instance $name]] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ------------------------------------------------------------------------------
# Signals of the base design
# ------------------------------------------------------------------------------

set w_data0      [flop {u_axi_regs.w_data_reg[0]$_DFFE_PP_}]
set w_held_flop  [flop {u_axi_regs.w_held$_SDFF_PP0_}]
set count_enable [flop {u_axi_regs.count_enable$_SDFFE_PP1P_}]
set read_data0   [flop {u_axi_regs.axi_rdata[0]$_DFFE_PP_}]
set cull_flop    [flop {u_setup_front.cull$_DFFE_PP_}]
set det_zero     [flop {u_setup_front.det_zero_q$_DFF_P_}]
set det_sign     [flop {u_setup_front.det_sign_q$_DFF_P_}]

# Write data mux of bit 0: ~w_fire & q | wdata & w_fire, behind hold cells
set w_mux [driver_of [through_buffers [pin_net $w_data0 D]] {^AO32} "write data mux"]
expect_source [pin_net $w_mux A2] [pin_net $w_data0 QN] 1 "write data bit 0"
expect_source [pin_net $w_mux B1] [port_net {axi_wdata[0]}] 0 "write data port 0"
set w_fire_n [pin_net $w_mux A1]
set w_fire   [pin_net $w_mux B2]
expect_pair $w_fire $w_fire_n w_fire

# Control write: count_enable D = count_enable & ~wen | wen & write_data[0]
# | ~aresetn, the last two terms in one AO331
set control_mux [driver_of [through_buffers [pin_net $count_enable D]] {^AO21} "count_enable mux"]
expect_source [pin_net $control_mux A1] [pin_net $count_enable QN] 1 "count_enable"
set reset_term [driver_of [pin_net $control_mux B] {^AO331} "count_enable reset term"]
set write_enable   [pin_net $reset_term A1]
set write_enable_n [pin_net $control_mux A2]
if { [pin_net $reset_term B1] ne $write_enable } {
  utl::error ECO 10 "count_enable reset term: A1 and B1 differ."
}
expect_pair $write_enable $write_enable_n "write enable"
set w_held   [pin_net $reset_term A3]
set w_held_n [pin_net $reset_term B3]
expect_source $w_held   [pin_net $w_held_flop QN] 1 w_held
expect_source $w_held_n [pin_net $w_held_flop QN] 0 "w_held, inverted"
set axi_reset [pin_net $reset_term C]
expect_source $axi_reset [port_net axi_aresetn] 1 "AXI reset"

# Read enable, both polarities, from the read data mux of bit 0
set read_mux [driver_of [through_buffers [pin_net $read_data0 D]] {^AO32} "read data mux"]
set read_fire   [pin_net $read_mux B1]
set read_fire_n [pin_net $read_mux A1]
expect_source [pin_net $read_mux A2] [pin_net $read_data0 QN] 1 "read data bit 0"
expect_pair $read_fire $read_fire_n "read enable"
driver_of [lindex [trace_back $read_fire] 0] {^AND2} "read enable"

# Register decode: the read value of bit 0 holds sel_control & count_enable
set read_value0 [driver_of [through_buffers [pin_net $read_mux B2]] {^AO332} "read value bit 0"]
expect_source [pin_net $read_value0 C2] [pin_net $count_enable QN] 1 "read value bit 0, C2"
set select_control [pin_net $read_value0 C1]
set select_and     [driver_of $select_control {^AND2} "CONTROL select"]
set upper_zero     [pin_net $select_and B]
set low_bits       [driver_of [pin_net $select_and A] {^AND2} "CONTROL address bits"]
expect_source [pin_net $low_bits A] [port_net {axi_araddr[2]}] 0 "address bit 2"
set address3_n     [pin_net $low_bits B]
expect_source $address3_n [port_net {axi_araddr[3]}] 1 "address bit 3"

# IDENT address bits 3:2 both zero: an AND2 on ~araddr[3] and ~araddr[2]
set low_zero ""
foreach iterm [$address3_n getITerms] {
  set inst [$iterm getInst]
  if { [$iterm getIoType] ne "INPUT" || ![string match AND2* [master $inst]] } {
    continue
  }
  set other [expr { [[$iterm getMTerm] getName] eq "A" ? "B" : "A" }]
  lassign [trace_back [pin_net $inst $other]] start inversions
  if { $start eq [port_net {axi_araddr[2]}] && $inversions % 2 == 1 } {
    set low_zero [pin_net $inst Y]
    break
  }
}
if { $low_zero eq "" } {
  utl::error ECO 12 "No AND2 of ~araddr[3] and ~araddr[2]."
}

# Cull register: valid & det_zero | cull & ~valid
set cull_mux [driver_of [through_buffers [pin_net $cull_flop D]] {^AO32} "cull mux"]
foreach pin {A2 A3} {
  expect_source [pin_net $cull_mux $pin] [pin_net $det_zero QN] 1 "cull mux $pin"
}
set det_zero_n [pin_net $det_zero QN]
set det_sign_n [pin_net $det_sign QN]
set det_sign_p [inverted_load $det_sign_n det_sign]

# ------------------------------------------------------------------------------
# CONTROL fields and write data bits 3:2 (clk_axi)
# ------------------------------------------------------------------------------

lassign [location_of [$w_data0 getName]] axi_x axi_y
set field_q {}
foreach bit {2 3} field {cull_cw cull_ccw} {
  lassign [location_of [$w_data0 getName]] x y

  # Port buffer next to the pin, then the write data register
  set port     [port_net "axi_wdata\[$bit\]"]
  set port_box [[lindex [$port getBTerms] 0] getBBox]
  set port_x   [ord::dbu_to_microns [$port_box xMin]]
  set port_y   [ord::dbu_to_microns [$port_box yMin]]
  set wdata_in [gate buf wdata${bit}_in $port_x $port_y [list A $port]]

  # The port's minimum delay is 0 at the clock's mean arrival, so the data
  # reach the registers too early for their hold time. An exclusive OR with
  # its other input left on the tie cell passes a bit with the delay of a
  # hold cell: one behind the port buffer, one more ahead of the write data
  # register.
  set wdata    [gate xor wdata${bit} $x $y [list A $wdata_in]]
  set wdata_n  [gate inv wdata${bit}_n $x $y [list A $wdata]]

  set data_flop [take flop $x $y clk_axi]
  set data_n    [pin_net $data_flop QN]
  mark $data_n
  set data_mux  [gate oai22 w_data_reg${bit}_mux $x $y \
                   [list A1 $w_fire_n A2 $wdata_n B1 $w_fire B2 $data_n]]
  set data_next [gate xor w_data_reg${bit}_next $x $y [list A $data_mux]]
  wire $data_flop D $data_next
  set data_p    [gate inv w_data_reg${bit} $x $y [list A $data_n]]

  # write_data = w_held ? w_data_reg : axi_wdata, inverted
  set write_n   [gate aoi22 write_data${bit}_n $x $y \
                   [list A1 $w_held A2 $data_p B1 $w_held_n B2 $wdata]]

  # Field: reset to 0, loaded under the control write enable
  set field_flop [take flop $x $y clk_axi]
  set field_n    [pin_net $field_flop QN]
  mark $field_n
  set hold_n     [gate mux ${field}_hold_n $x $y \
                    [list A1 $write_enable A2 $write_n B1 $write_enable_n B2 $field_n]]
  set field_next [gate nor ${field}_next $x $y [list A $axi_reset B $hold_n]]
  wire $field_flop D $field_next
  lappend field_q $field_n
  utl::info ECO 20 "$field in [$field_flop getName], write data bit $bit in [$data_flop getName]"
}

# ------------------------------------------------------------------------------
# Read back (clk_axi)
# ------------------------------------------------------------------------------

# Bits 2 and 3 gain ar_fire & sel_control & field; IDENT's revision moves
# from bit 8 to bit 9.
set select_control_n [gate inv select_control_n $axi_x $axi_y [list A $select_control]]
foreach bit {2 3} field_n $field_q {
  set read_flop [flop "u_axi_regs.axi_rdata\[$bit\]\$_DFFE_PP_"]
  lassign [location_of [$read_flop getName]] x y
  set old_next  [pin_net $read_flop D]
  set selected  [gate nor read${bit}_field $x $y [list A $select_control_n B $field_n]]
  set next_n    [gate aoi21 read${bit}_next_n $x $y [list A1 $read_fire A2 $selected B $old_next]]
  set next      [gate inv read${bit}_next $x $y [list A $next_n]]
  wire $read_flop D $next
}

set select_ident_n [gate nand select_ident_n $axi_x $axi_y [list A $low_zero B $upper_zero]]

set read8 [flop {u_axi_regs.axi_rdata[8]$_DFFE_PP_}]
lassign [location_of [$read8 getName]] x y
set next_n [gate oai21 read8_next_n $x $y [list A1 $select_ident_n A2 $read_fire_n B [pin_net $read8 D]]]
set next   [gate inv read8_next $x $y [list A $next_n]]
wire $read8 D $next

set read9 [flop {u_axi_regs.axi_rdata[9]$_DFFE_PP_}]
lassign [location_of [$read9 getName]] x y
set old_n  [gate inv read9_old_n $x $y [list A [pin_net $read9 D]]]
set next   [gate oai21 read9_next $x $y [list A1 $read_fire_n A2 $select_ident_n B $old_n]]
wire $read9 D $next

# ------------------------------------------------------------------------------
# Cull by facing (clk_core, fields read across from clk_axi)
# ------------------------------------------------------------------------------

# The fields cross the block from the AXI corner, so each leaves through
# the strong buffer of a group beside its register.
lassign [location_of [$cull_flop getName]] x y
set far {}
foreach field_n $field_q name {cull_cw_n cull_ccw_n} {
  set source [driver $field_n]
  lassign [location_of [$source getName]] fx fy
  lappend far [gate bufx4 $name $fx $fy [list A $field_n]]
}
lassign $far cw_n ccw_n

# ~M = sign ? ~cull_cw : ~cull_ccw, then N = det_zero | M
set facing_n [gate mux facing_n $x $y [list A1 $det_sign_p A2 $cw_n B1 $det_sign_n B2 $ccw_n]]
set cull_next [gate nand cull_zero_or_facing $x $y [list A $det_zero_n B $facing_n]]
wire $cull_mux A2 $cull_next
wire $cull_mux A3 $cull_next

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set stream [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $::changed]] {
  puts $stream $name
}
close $stream
set stream [open $::env(ECO_SPARES) w]
dict for { name function } $::used {
  puts $stream "$name $function"
}
close $stream
utl::info ECO 30 "[dict size $::used] spare cells used, [llength $::patch] new nets, [dict size $::changed] nets to route."
write_db $::env(ECO_EDIT_ODB)
