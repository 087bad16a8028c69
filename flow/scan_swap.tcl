# ==============================================================================
# scan_swap.tcl
# Every flip-flop becomes its scan twin
# ==============================================================================

source $::env(FLOW_DIR)/scan_cells.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en_net [[$block findBTerm scan_en] getNet]
if { $scan_en_net eq "NULL" } {
  utl::error FLW 901 "scan_en has no net."
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The scan twin has two pins more, so the master cannot be swapped in place:
# the flop is rebuilt under its own name. SI is tied to the D net until the
# chains are stitched after global placement, which keeps the function for
# either value of scan_en and leaves no input floating.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![is_register_master $master_name] } {
    continue
  }
  if { [string match SDFH* $master_name] } {
    continue
  }
  set twin [scan_twin $master_name]
  if { $twin eq "" } {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SI] connect [dict get $nets D]
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}

if { [llength $refused] > 0 } {
  utl::error FLW 902 "Registers without a scan twin: [join [lrange $refused 0 9] {, }]"
}

utl::info FLW 903 "Scan swap: $swapped flip-flops now scan flip-flops."
