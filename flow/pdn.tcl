# ==============================================================================
# pdn.tcl
# Power grid from M1 rails to M9 pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and straps. A static drop run at the default activity (about 230 mW
# at SS) put the worst drop on the M5 and M6 hop from the rails, in dense
# logic beside the macros, so M5 runs at twice the stock pitch and M7 at the
# M6 pitch: worst drop 55 mV against 202 mV with stock M5 and 21.6 um above.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M6 and M8 both run east to west, so M7 straps join them. They take about
# a tenth of the M7 tracks.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.288 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.100 -pitch $::env(PDN_M9_PITCH_UM) -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules of the kit
# (V6 and V8), so those two connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the whole macro; the M5 straps that
# cross them take vias down to M4.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 3.24 -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
