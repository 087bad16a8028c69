# ==============================================================================
# attribute_setup.toml : sign-off configuration of the attribute setup block
# ==============================================================================

include = "signoff/attribute_setup.limits.toml"
design  = "design.json"

# The layout folder can be pointed at a copy of a routed run with
# -D layout=FOLDER, so that a long sign-off run reads one consistent layout.
[vars]
layout = "build/flow/results/asap7/attribute_setup/base"

[files]
synth = "build/synth/lanes4/attribute_setup.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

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
