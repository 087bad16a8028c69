# ==============================================================================
# attribute_setup.toml : sign-off configuration of the attribute setup block
# ==============================================================================

include = "signoff/attribute_setup.common.toml"
design  = "$design_file"

# The layout folder can be pointed at a copy of a routed run with
# -D layout=FOLDER, so that a long sign-off run reads one consistent layout.
# -D design_file=FILE names a design file of another period, as the power
# run at 943 ps does (make signoff-power-943).
[vars]
layout      = "build/flow/results/asap7/attribute_setup/base"
design_file = "design.json"

[files]
synth = "build/synth/lanes4/attribute_setup.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Outline of release 2.0, fixed at its RTL freeze: 128.52 x 257.04 um, 53%
# utilization (specification, section 12.2)
[[goal]]
figure = "die_area_um2"
max    = 33035
