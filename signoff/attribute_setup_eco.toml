# ==============================================================================
# attribute_setup_eco.toml : sign-off configuration of ECO 1
# ==============================================================================

include = "signoff/attribute_setup.limits.toml"
design  = "build/eco/design.json"

# The ECO's layout is a variant beside the routed block of release 1.2,
# which is its start.
[vars]
layout = "build/flow/results/asap7/attribute_setup/eco1"
start  = "build/flow/results/asap7/attribute_setup/base"

[files]
synth = "build/eco/patched/attribute_setup.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

[frozen]
start  = "$start/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "ECO 1 is made on the metal and via layers of the signal routing alone (M1 to M7, V1 to V6 may change), by wiring spare cells that release 1.2 placed; cells, places, pins, the clock tree and the supply layers M8 and M9 with their vias stay"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The nets of the change as the ECO script lists them (runs/eco1.rst): its
# new nets, the tie nets of the groups it used and the nets whose pins it
# moved. No neighbour is routed again.
[[goal]]
figure = "nets_rerouted"
max    = 66

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The abstract is release 1.2's, unchanged. The timing views gain the arcs
# of axi_wdata[3:2] and are kept apart from release 1.2's.
[[rebuilt]]
committed = "views/attribute_setup.lef"
built     = "build/views-eco1/attribute_setup.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built     = "build/views-eco1/*.lib"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x256"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "fp_add"
text   = ["far_exponent = far_carry ? exponent_up_two : exponent_up;", "far_overflow = far_carry ? up_two_overflow : up_overflow;"]
reason = "a sum of like signs that carries out is below 4 - 2^-22 times the larger operand's power of two, so its halved significand never rounds up to 2 and the second carry cannot occur"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]",
          "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]",
          "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]",
          "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]",
          "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]",
          "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
          "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
          "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
          "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "AXI4-Lite address bits 1:0, write data bits 31:4 and byte strobes 3:1 are not used by the register map"
