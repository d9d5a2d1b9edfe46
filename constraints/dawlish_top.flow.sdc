# ===========================================================================
# dawlish_top.flow.sdc : top constraints for synthesis and layout
# ===========================================================================

set constraints [file dirname [info script]]

# Both modes at once. test_mode and scan_en stay free, so that the layout
# repairs the shift paths as well as the functional ones.
source [file join $constraints dawlish_top.boundary.sdc]
source [file join $constraints dawlish_top.clocks.sdc]
source [file join $constraints dawlish_top.scan.sdc]

# ---------------------------------------------------------------------------
# Clock muxes
# ---------------------------------------------------------------------------

# scan_clk and the functional clocks reach the flops only through the clock
# muxes, here and in the partitions, which pass one of them at a time, so no
# path runs between the two.
set_clock_groups -logically_exclusive -group [get_clocks {core_clk fclk0 fclk1 fclk2 fclk3 ring_clk}] -group [get_clocks scan_clk]

source [file join $constraints dawlish_top.ports.sdc]
