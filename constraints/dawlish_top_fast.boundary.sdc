# ===========================================================================
# dawlish_top_fast.boundary.sdc : 1 GHz top derates, port drivers and resets
# ===========================================================================

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has one Liberty view, for every corner, so its own delays take
# twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load         5.0                                [all_outputs]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# Each reset asserts asynchronously and is released through a
# reset_synchronizer in its own domain, here or in a partition, so its pin
# belongs to no clock. Bound the wires by one core_clk period and drop the
# hold check.
set_max_delay  1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n fclk*_rst_n}]
# Assertion is asynchronous and release is resynchronized, so no hold applies.
set_false_path -hold                      -from [get_ports {core_rst_n ring_rst_n fclk*_rst_n}]
