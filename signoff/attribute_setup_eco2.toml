# ==============================================================================
# attribute_setup_eco2.toml : sign-off configuration of ECO 2, 2:1 block
# ==============================================================================

include = "signoff/attribute_setup_eco2.common.toml"
name    = "attribute_setup-eco2"
design  = "$design_file"

# The ECO's layout is a variant beside the routed base layout, which is its
# start. -D design_file=FILE names a design file of another period, as the
# power run at 943 ps does (make signoff-power-943-eco).
[vars]
design_file = "build/eco/design.json"
layout = "build/flow/results/asap7/attribute_setup/base-eco2"
start  = "build/flow/results/asap7/attribute_setup/base"

[files]
synth = "build/eco/patched/lanes4/attribute_setup.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

[frozen]
start  = "$start/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The exceptions are the ECO's 51 new flip-flops, which join leaf nets of
# the held tree as sinks, and the cells of the old cones of axi_rdata[4],
# axi_rdata[8] and cull that the patch leaves without a load and removes
# (eco_removed.txt of the layout step). No start cell is moved.
except = ["u_setup_front.box_*", "u_axi_regs.cull_small*", "u_axi_regs.w_data_reg[4]*", "_53967_",
          "_53994_", "_75577_", "_53964_", "_53992_", "remap10449", "_75576_", "rebuffer2414",
          "_75523_", "_53963_", "_53991_", "rebuffer2415", "rebuffer2413", "_53956_", "_53962_",
          "_53989_", "_53990_", "rebuffer2416", "rebuffer5076"]
reason = "ECO 2 places new cells into the routed base layout: its new flip-flops join leaf nets of the held clock tree, and the gates of the three changed registers' old cones that drive nothing after the change are removed"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The abstract is the base layout's. The timing views gain the arc of
# axi_wdata[4] and are kept apart from the base layout's.
[[rebuilt]]
committed = "views/attribute_setup.lef"
built     = "build/views-eco2/attribute_setup.lef"

[[rebuilt]]
committed = "views/eco2/*.lib"
built     = "build/views-eco2/*.lib"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 33035
