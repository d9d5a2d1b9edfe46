# ===========================================================================
# platform.tcl : ASAP7 libraries for the slow corner
# ===========================================================================

set platform_dir  $::env(PLATFORM_DIR)

set_thread_count  $::env(THREADS)

# ---------------------------------------------------------------------------
# Physical libraries
# ---------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro_lef $extra_lefs {
    read_lef $macro_lef
}

# ---------------------------------------------------------------------------
# Timing libraries, slow corner
# ---------------------------------------------------------------------------

# The cell libraries go first, because the first one read sets the time unit.
foreach liberty [concat $::env(CELL_LIBERTY) $extra_libs] {
    read_liberty $liberty
}

# ---------------------------------------------------------------------------
# Cells kept from repair
# ---------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and the scan cells come only from the swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFLQ* DHL* DLL*}
