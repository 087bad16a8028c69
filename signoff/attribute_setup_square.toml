# ==============================================================================
# attribute_setup_square.toml : sign-off configuration of the square block
# ==============================================================================

include = "signoff/attribute_setup.common.toml"
name    = "attribute_setup-square"
design  = "$design_file"

[vars]
layout      = "build/flow/results/asap7/attribute_setup/square"
design_file = "design.json"

[files]
synth = "build/synth/lanes4/attribute_setup.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/square/*.lef"
built     = "build/views-square/*.lef"

[[rebuilt]]
committed = "views/square/*.lib"
built     = "build/views-square/*.lib"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Square outline of release 3.0: 181.44 x 181.44 um, 53% utilization with
# the netlist of 893 ps (specification, section 12.10)
[[goal]]
figure = "die_area_um2"
max    = 32921
