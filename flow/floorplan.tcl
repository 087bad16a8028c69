# ==============================================================================
# floorplan.tcl
# Outline derived from the synthesized area
# ==============================================================================

source $::env(FLOW_DIR)/scan_cells.tcl

# The stock step repairs timing after this hook; it keeps to the flow's cells.
set_dont_use $::env(DONT_USE_CELLS)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cell and macro area
# ------------------------------------------------------------------------------

# Flip-flops are counted at the size of their scan twin, because the swap
# follows at the end of this step and the outline must hold the scan netlist.
set cell_area     0.0
set scan_area     0.0
set macro_area    0.0
set cell_count    0
set macro_count   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    incr macro_count
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  incr cell_count
  set twin [scan_twin [$master getName]]
  if { $twin ne "" } {
    set twin_master [$db findMaster $twin]
    set scan_area [expr { $scan_area + double([$twin_master getWidth] - [$master getWidth]) \
                            * [$master getHeight] / $dbu / $dbu }]
  }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The die is OUTLINE_ASPECT times as high as wide (2 for the tall block, 1
# for the square one), and the core is inset by the margin on every side, so
# core area = (w - 2m)(a w - 2m). The width is rounded to 1.08 um, so that
# both core edges fall on whole rows and on the M4 pitch, where a macro can
# stand flush with the edge with its pins on track.
set target     [expr { $::env(TARGET_UTILIZATION) / 100.0 }]
set margin     $::env(CORE_MARGIN_UM)
set aspect     $::env(OUTLINE_ASPECT)
set grid       1.08
set core_need  [expr { ($cell_area + $scan_area + $macro_area) / $target }]
set linear     [expr { 2.0 * $margin * (1.0 + $aspect) }]
set width      [expr { ($linear + sqrt($linear * $linear - 4.0 * $aspect * (4.0 * $margin * $margin - $core_need))) \
                         / (2.0 * $aspect) }]
set width      [expr { round($width / $grid) * $grid }]
set height     [expr { $aspect * $width }]
set core_area  [expr { ($width - 2.0 * $margin) * ($height - 2.0 * $margin) }]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr { $width - $margin }] [expr { $height - $margin }]]

set report [open $::env(REPORTS_DIR)/outline.rpt w]
foreach {label value} [list \
    "standard cells"                $cell_count \
    "standard cell area (um2)"      [format %.1f $cell_area] \
    "scan swap growth (um2)"        [format %.1f $scan_area] \
    "macros"                        $macro_count \
    "macro area (um2)"              [format %.1f $macro_area] \
    "target utilization (%)"        $::env(TARGET_UTILIZATION) \
    "die height over width"         $aspect \
    "core area needed (um2)"        [format %.1f $core_need] \
    "die (um)"                      [format "%.3f x %.3f" $width $height] \
    "die area (um2)"                [format %.1f [expr { $width * $height }]] \
    "core area (um2)"               [format %.1f $core_area] \
    "utilization at outline (%)"    [format %.2f [expr { 100.0 * ($cell_area + $scan_area + $macro_area) / $core_area }]] \
    "DIE_AREA"                      $::env(DIE_AREA) \
    "CORE_AREA"                     $::env(CORE_AREA)] {
  puts $report [format "%-30s %s" $label $value]
  puts [format "outline: %-30s %s" $label $value]
}
close $report
