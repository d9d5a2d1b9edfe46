# ===========================================================================
# pdn.tcl : dawlish_channel power grid
# ===========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Rails and straps
# ---------------------------------------------------------------------------

# The M6 straps are the partition's supply pins, and the top lands its M7
# straps on them. The M5 pitch of 4.32 um keeps every M2 rail within 2.2 um
# of a via.
define_pdn_grid -name core_grid -voltage_domains Core -pins M6

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.120 -spacing 0.168 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.160 -pitch 4.32 -offset 1.08

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

pdngen
