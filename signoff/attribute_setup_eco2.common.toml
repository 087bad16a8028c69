# ==============================================================================
# attribute_setup_eco2.common.toml : sign-off settings of ECO 2
# ==============================================================================

include = "signoff/attribute_setup.limits.toml"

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
          "axi_wdata[5]",
          "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]",
          "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]",
          "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]",
          "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]",
          "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]",
          "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]",
          "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]",
          "axi_wstrb[3]"]
reason = "AXI4-Lite address bits 1:0, write data bits 31:5 and byte strobes 3:1 are not used by the register map"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Release 1.3's power under the sign-off workload, which release 2.1 must
# not exceed (specification, section 12.8)
[[goal]]
figure = "power_mw"
max    = 82.6

# Release 2.2 is the 1.12 GHz grade: clk_core at 893 ps at SS, set in the
# design file (specification, section 12.9)
[[goal]]
figure = "period_ns"
max    = 0.893
