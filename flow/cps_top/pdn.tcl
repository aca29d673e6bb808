# ============================================================================
# pdn.tcl : cps_top power grid, M8 and M9 over the L
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# M5 runs at half the M6 pitch, as in the tiles, because its thin straps
# carry the rail current of the top's dense logic (run 113).
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 5.4
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7

# The chip feeds M9 from a bump array over the L, so M9 and M8 carry current
# a bump pitch at most. M8 and M9 run at the widest that the kit allows, and
# their spacing is the kit's wide-wire spacing with a margin. M7 runs at half
# the M8 pitch, so that every tile supply pin meets an M7 strap of its net
# every 5.4 um, and no point of a pin lies more than 2.7 um from its vias.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32  -pitch 5.4  -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 1.2   -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 2.0   -spacing 1.2   -pitch 10.8 -offset 2.7

# Vias between M6 and M7, and between M8 and M9, need a cut pitch of their
# own, because the default arrays break the kit's spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles, joined at their M6 supply pins
# ----------------------------------------------------------------------------
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells {cps_tile} -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAMs, joined at their M4 supply pins
# ----------------------------------------------------------------------------
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram.*} -halo {0 0 0 0}
add_pdn_connect -grid srams -layers {M4 M5}
