# ==============================================================================
# hold_repair.tcl
# Hold margin and options of the repairs on routes
# ==============================================================================

# The router's own hold repair pads every end that meets hold narrowly, as a
# guard against crosstalk that no limit asks for. On the global routes of the
# 16-group layout that took 2,219 buffers for 50 failing ends. The tool's
# option in HOLD_REPAIR_ARGS stops the padding, and ROUTE_HOLD_MARGIN sets
# the slack to which a failing end is repaired.
set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_MARGIN)

if { [info commands repair_timing_flow] eq "" } {
  rename repair_timing_helper repair_timing_flow
}
proc repair_timing_helper { args } {
  repair_timing_flow {*}$args {*}$::env(HOLD_REPAIR_ARGS)
}
