# ==============================================================================
# synth.sdc : synthesis constraints of ECO 2
# ==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] constraints func.sdc]

# ------------------------------------------------------------------------------
# New paths
# ------------------------------------------------------------------------------

# The cones of the box test are placed into a routed block, in the free
# sites near their registers, so their wires are longer than those of a
# placement made for them. They are synthesized for 520 ps of the 893 ps
# period to leave that wire its room. The layout times them at the period.
set_max_delay 520 -to [get_cells -hierarchical {u_setup_front.box_*}]
