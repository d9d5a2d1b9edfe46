# ===========================================================================
# pdn.tcl : dawlish_top power grid
# ===========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Rails and straps
# ---------------------------------------------------------------------------

# M7 straps run over the whole die and feed the partitions through their M6
# pins. The M6 to M7 vias get a cut pitch of 0.08 um, because the default
# array stands its cuts closer than the V6 spacing rule allows.
define_pdn_grid -name core_grid -voltage_domains Core -pins M7

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.120 -spacing 0.168 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.160 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.192 -pitch 8.64 -offset 2.16

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.08 0.08}

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------

define_pdn_grid -name partition_grid -voltage_domains Core -macro -cells $partition
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch {0.08 0.08}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# The SRAM's supply rails run east-west on M4, so the core's M5 straps cross
# them and take vias down to every rail.
define_pdn_grid -name sram_grid -voltage_domains Core -macro -cells $sram \
    -halo [list $block_halo $block_halo $block_halo $block_halo]
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}

pdngen
