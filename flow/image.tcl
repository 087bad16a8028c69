# ==============================================================================
# image.tcl
# Picture of a layout from its DEF
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(IMAGE_DEF)

# Display controls need the window, which does not start offscreen here, so
# the supply wiring and pins are taken out of this scratch copy to show the
# cells. Cells narrower than about two pixels are not drawn at all.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
  }
}

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr { $height / $::env(IMAGE_HEIGHT) }] $::env(IMAGE_PNG)
