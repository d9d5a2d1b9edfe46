# ===========================================================================
# platform.tcl : ASAP7 libraries by timing corner
# ===========================================================================

set platform_dir  $::env(PLATFORM_DIR)

set_thread_count  $::env(THREADS)

# ---------------------------------------------------------------------------
# Physical libraries
# ---------------------------------------------------------------------------

set layout_lefs [concat [list $platform_dir/lef/asap7_tech_1x_201209.lef] \
    [lmap vt {R L} {string cat $platform_dir/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef}] $extra_lefs]
foreach lef $layout_lefs {
    read_lef $lef
}

# ---------------------------------------------------------------------------
# Timing libraries
# ---------------------------------------------------------------------------

# Placement times the slow corner alone. From the clock tree on, a stage
# sets timing_corners to {slow fast}, so that hold is repaired at FF while
# setup is held at SS. A view of one corner is written with that corner
# alone, because a second one loaded changes its clock-to-output figures.
if {![info exists timing_corners]} {
    set timing_corners {slow}
}

set corner_liberty(slow)     $::env(CELL_LIBERTY)
set corner_liberty(fast)     [expr {[info exists ::env(FAST_LIBERTY)] ? $::env(FAST_LIBERTY) : ""}]
set corner_liberty(typical)  [expr {[info exists ::env(TYPICAL_LIBERTY)] ? $::env(TYPICAL_LIBERTY) : ""}]

# The cell libraries go first, because the first one read sets the time unit.
if {[llength $timing_corners] == 1} {
    set corner [lindex $timing_corners 0]
    foreach liberty [concat $corner_liberty($corner) $extra_libs($corner)] {
        read_liberty $liberty
    }
} else {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        if {$corner_liberty($corner) eq ""} {
            error "no cell libraries given for the $corner corner"
        }
        foreach liberty [concat $corner_liberty($corner) $extra_libs($corner)] {
            read_liberty -corner $corner $liberty
        }
    }
}

# ---------------------------------------------------------------------------
# Options of the layout tool
# ---------------------------------------------------------------------------

# The layout tool's options that OpenROAD lacks stand in a file of the
# tools (LAYOUT_OPTIONS); under OpenROAD each is empty.
set hold_missed_only_options {}
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""} {
    source $::env(LAYOUT_OPTIONS)
}

# ---------------------------------------------------------------------------
# Cells kept from repair
# ---------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and the scan cells come only from the swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFLQ* DHL* DLL*}
