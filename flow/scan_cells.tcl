# ==============================================================================
# scan_cells.tcl
# Scan twin of each flip-flop master
# ==============================================================================

# DFFHQNx1..x3 have SDFHx1..x3 twins with the same drive and the same QN
# output. Any other register master has no twin here and stops the flow.
proc scan_twin { master_name } {
  if { [regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix] } {
    return "SDFH${drive}_${suffix}"
  }
  return ""
}

proc is_register_master { master_name } {
  return [regexp {^(DFF|SDF|DHL|DLL)} $master_name]
}
