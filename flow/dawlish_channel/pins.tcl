# ===========================================================================
# pins.tcl : dawlish_channel pin placement
# ===========================================================================

set die_width   [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set die_height  [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set middle      [expr {$die_width / 2.0}]

# ---------------------------------------------------------------------------
# South: ADC lane
# ---------------------------------------------------------------------------

# fclk stands in the middle of its 33 data and valid pins, four M5 tracks
# apart, so that each data wire is as long as its neighbour's clock wire.
set lane_west   [concat [bus_bits adc_data 0 15] adc_valid]
set lane_east   [concat fclk_rst_n [bus_bits adc_data 16 31]]
set lane_step   4
set lane_pitch  [expr {$lane_step * 0.048}]
place_pin_row $lane_west M5 south [expr {$middle - ([llength $lane_west] + 0.5) * $lane_pitch}] $lane_step
place_pin_row fclk       M5 south $middle $lane_step
place_pin_row $lane_east M5 south [expr {$middle + 1.5 * $lane_pitch}] $lane_step

# ---------------------------------------------------------------------------
# North: core clock, receive output, test
# ---------------------------------------------------------------------------

# core_clk takes the middle, the receive word spreads either side of it
# under the top's realigner column, and the test pins stand to the west.
set rx_west     [concat [bus_bits rx_data 0 19] rx_valid rx_block_start]
set rx_east     [concat rx_locked [bus_bits rx_data 20 39]]
set rx_step     3
set rx_pitch    [expr {$rx_step * 0.048}]
place_pin_row core_clk  M5 north $middle $rx_step
place_pin_row $rx_west  M5 north [expr {$middle - [llength $rx_west] * $rx_pitch}] $rx_step
place_pin_row $rx_east  M5 north [expr {$middle + $rx_pitch}] $rx_step

set test_ports  [concat core_rst_n [bus_bits node_id 0 2] scan_clk test_mode scan_en \
    [bus_bits scan_in 0 3] [bus_bits scan_out 0 3]]
place_pin_row $test_ports M5 north [expr {$middle - 16.0}] 8

# ---------------------------------------------------------------------------
# West and east: register ring
# ---------------------------------------------------------------------------

# Ring inputs on the west and outputs on the east share their heights, so
# that one partition's outputs face the next one's inputs across a channel.
set ring_top    [expr {$die_height - 3.0}]
set ring_step   4
set ring_pitch  [expr {$ring_step * 0.048}]
set ring_in     [concat ring_in_valid [bus_bits ring_in_data 0 47]]
set ring_out    [concat ring_out_valid [bus_bits ring_out_data 0 47]]
set ring_low    [expr {$ring_top - [llength $ring_in] * $ring_pitch}]
place_pin_row $ring_in  M4 west $ring_low $ring_step
place_pin_row $ring_out M4 east $ring_low $ring_step
place_pin_row {ring_clk ring_rst_n} M4 west [expr {$ring_low - 8 * $ring_pitch}] $ring_step
