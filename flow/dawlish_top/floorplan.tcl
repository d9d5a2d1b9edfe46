# ===========================================================================
# floorplan.tcl : dawlish_top outline, blocks, pins, taps and grid
# ===========================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/common/regions.tcl

read_verilog $netlist
link_design $design
read_constraints $sdc_file
source $platform_dir/setRC.tcl

set block      [ord::get_db_block]
set site       [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# ---------------------------------------------------------------------------
# Corridor
# ---------------------------------------------------------------------------

# Over an SRAM only M6 runs east-west, since the macro blocks M1 to M4 and
# M5 is vertical. The nets that M6 over the SRAM rows cannot carry cross in
# a corridor above them on M2 (six tracks a row), M4 and M6, at the share
# of tracks that the setup gives.
lassign [master_size $sram] sram_width sram_height
lassign [master_size $partition] partition_width partition_height
set tech             [[ord::get_db] getTech]
set m4_pitch         [ord::dbu_to_microns [[$tech findLayer M4] getPitch]]
set m6_pitch         [ord::dbu_to_microns [[$tech findLayer M6] getPitch]]
set track_share      $corridor_track_share
set tracks_over_sram [expr {int($sram_height / $m6_pitch * $track_share)}]
set tracks_per_um    [expr {(6.0 / $row_height + 1.0 / $m4_pitch + 1.0 / $m6_pitch) * $track_share}]
set corridor_height  [snap_up [expr {($corridor_nets - $tracks_over_sram) / $tracks_per_um}] $row_height]
puts [format "corridor: %d nets, %d over the SRAM rows, %.1f tracks per um, %.2f um high" \
    $corridor_nets $tracks_over_sram $tracks_per_um $corridor_height]
odb::dbStringProperty_create $block corridor_derivation [list $corridor_nets $tracks_over_sram $tracks_per_um 0.0]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# From the south: lane pins and their buffers, the partitions, the SRAM
# row with its realigner columns, the corridor and the north pins, each
# start rounded up to the 2.16 um grid. The stage's log prints the outline
# that it builds, and the specification's floorplan section derives the
# frozen one.
set partition_y  $south_margin
set sram_y       [snap_up [expr {$partition_y + $partition_height + $sram_gap}] $y_grid]
set corridor_y   [snap_up [expr {$sram_y + $sram_height + $block_halo}] $y_grid]
set die_height   [snap_up [expr {$corridor_y + $corridor_height + $north_margin}] $y_grid]
set row_width    [expr {4 * $partition_width + 3 * $channel_width}]
set partition_x0 [snap_down [expr {($die_width - $row_width) / 2.0}] $x_grid]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $flow_dir/common/tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

puts [format "outline: die %.3f x %.3f um, partitions at y %.2f, SRAMs at y %.2f, corridor at y %.2f" \
    $die_width $die_height $partition_y $sram_y $corridor_y]

# ---------------------------------------------------------------------------
# Partitions and SRAMs
# ---------------------------------------------------------------------------

# SRAMs 2c and 2c+1 belong to channel c. Each pair stands above its
# partition, the first mirrored so that both pin edges face the realigner
# column between them.
set partitions [instances_of $partition]
set srams      [instances_of $sram]
if {[llength $partitions] != 4 || [llength $srams] != 8} {
    error "expected 4 partitions and 8 SRAMs, found [llength $partitions] and [llength $srams]"
}

set blockages {}
for {set c 0} {$c < 4} {incr c} {
    set x [expr {$partition_x0 + $c * ($partition_width + $channel_width)}]
    place_macro -macro_name [lindex $partitions $c] -location [list $x $partition_y] -orientation R0

    set middle   [expr {$x + $partition_width / 2.0}]
    set west_x   [snap_down [expr {$middle - $realigner_column / 2.0 - $sram_width}] $x_grid]
    set east_x   [expr {[snap_up [expr {$middle + $realigner_column / 2.0}] $x_grid] + $sram_pin_offset}]
    place_macro -macro_name [lindex $srams [expr {2 * $c}]]     -location [list $west_x $sram_y] -orientation MY
    place_macro -macro_name [lindex $srams [expr {2 * $c + 1}]] -location [list $east_x $sram_y] -orientation R0

    lappend blockages keepout [list [expr {$x - $block_halo}] [expr {$partition_y + $partition_height}] \
        [expr {$x + $partition_width + $block_halo}] [expr {$partition_y + $partition_height + $block_halo}]]
    foreach sram_x [list $west_x $east_x] {
        lappend blockages keepout [list [expr {$sram_x - $block_halo}] [expr {$sram_y - $block_halo}] \
            [expr {$sram_x + $sram_width + $block_halo}] [expr {$sram_y + $sram_height + $block_halo}]]
    }
}

# ---------------------------------------------------------------------------
# Blockages
# ---------------------------------------------------------------------------

# Channels between and beside the partitions hold no cells, so they stay
# free for the ring hops and the wires down to the partitions.
set channel_edges [list $core_margin]
for {set c 0} {$c < 4} {incr c} {
    set x [expr {$partition_x0 + $c * ($partition_width + $channel_width)}]
    lappend channel_edges $x [expr {$x + $partition_width}]
}
lappend channel_edges [expr {$die_width - $core_margin}]
foreach {x1 x2} $channel_edges {
    lappend blockages channel [list $x1 $partition_y $x2 [expr {$partition_y + $partition_height}]]
}
lappend blockages corridor [list $core_margin $corridor_y [expr {$die_width - $core_margin}] [expr {$corridor_y + $corridor_height}]]

foreach {kind box} $blockages {
    create_blockage -region $box
}

# The band under the partitions holds only the lane ports' buffers. It is
# left open for them and counted out of the strip as a margin.
lappend blockages margin [list $core_margin $core_margin [expr {$die_width - $core_margin}] $partition_y]

# The blockages go with the database by kind, for the floorplan check.
odb::dbStringProperty_create $block floorplan_blockages $blockages

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

source $flow_dir/dawlish_top/pins.tcl

# ---------------------------------------------------------------------------
# Taps and power grid
# ---------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $block_halo -halo_width_y $block_halo

# tapcell fills the rows under the blockages too. No cell will stand there,
# so those taps are removed again.
set removed 0
foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
puts "taps removed under blockages: $removed"
source $flow_dir/dawlish_top/pdn.tcl

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

# Pass-through stage 1 and node 0 take the west end of the strip, stage 2
# and the output buffer's port registers the east end.
set strip_y      [expr {$partition_y + $partition_height + $block_halo}]
set first_sram   [[$block findInst [lindex $srams 0]] getBBox]
set last_sram    [[$block findInst [lindex $srams end]] getBBox]
set west_box     [list $core_margin $strip_y [expr {[ord::dbu_to_microns [$first_sram xMin]] - $block_halo}] $corridor_y]
set east_box     [list [expr {[ord::dbu_to_microns [$last_sram xMax]] + $block_halo}] $strip_y [expr {$die_width - $core_margin}] $corridor_y]
hold_port_registers west_end [concat [bus_bits tx_in_data 0 255] tx_in_valid ring_in_valid [bus_bits ring_in_data 0 47]] $west_box
hold_port_registers east_end [concat [bus_bits tx_out_data 0 255] tx_out_valid [bus_bits eq_data 0 159] eq_valid eq_ready] $east_box

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

# Synthesis ties every SRAM's write mask and unused data bits to one tie
# cell for each value, across the whole strip. Each pin gets a tie cell of
# its own, left to placement, which puts it next to the pin.
foreach tie_port {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout $tie_port
}
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
    }
}
global_connect

# ---------------------------------------------------------------------------
# Scan swap
# ---------------------------------------------------------------------------

source $flow_dir/common/scan_swap.tcl

check_supplies
check_blocks $block_orientations
save_stage floorplan
