# ==============================================================================
# place_repair.tcl
# Setup repair after detailed placement
# ==============================================================================

# The stock placement only repairs slew and load; setup is repaired here on
# placed wires, before the clock tree, and the cells are legalized again.
# Hold waits for the tree.
set_dont_use $::env(DONT_USE_CELLS)

# Every signal port keeps the buffer that the stock flow put beside it, so
# that the top meets a buffer at each pin. The repairs would rebuild it:
# one layout ended with tri_data[5] on an AO22 input. A port whose only cell
# is a buffer or inverter of another name (an earlier repair's) is kept
# alike, because the repairs once remapped such an inverter into logic. The
# nets at the ports and their buffers are kept out of every repair from
# here on. The clock pin is left to the tree step, which stops on a net that
# it may not touch, and the scan enable and test mode pins to the repairs,
# which buffer the long nets from the pins to their trees.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]
       || [$bterm getName] in {clk_core scan_en test_mode} } {
    continue
  }
  set buffers 0
  set iterms  [$net getITerms]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if { [regexp {^(input|output)[0-9]+$|^scan_out_buffer_} [$inst getName]]
         || ([llength $iterms] == 1 && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]) } {
      $inst setDoNotTouch 1
      incr buffers
    }
  }
  if { $buffers > 0 } {
    $net setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 952 "Ports: $kept port nets and their buffers kept out of repair."

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement
