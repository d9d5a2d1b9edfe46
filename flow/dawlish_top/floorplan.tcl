# ===========================================================================
# floorplan.tcl : dawlish_top outline, blocks, pins, taps and grid
# ===========================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/pins.tcl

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

# Lowest y from the given one at which a turned SRAM's pins, 24 nm squares
# on its north edge, lie on an M4 track.
proc sram_on_tracks {y} {
    set layer  [[[ord::get_db] getTech] findLayer M4]
    set pitch  [ord::dbu_to_microns [$layer getPitch]]
    set offset [expr {[ord::dbu_to_microns [$layer getWidth]] / 2.0}]
    set height [lindex [master_size $::sram] 0]
    set pin    0.024
    set center [expr {$y + $height - $pin / 2.0}]
    return [expr {$y + [snap_up [expr {$center - $offset}] $pitch] + $offset - $center}]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# ---------------------------------------------------------------------------
# Strip
# ---------------------------------------------------------------------------

# The strip above the partitions holds the SRAM row and the rows of logic.
# Its height gives the starting utilization over the core width.
lassign [master_size $sram] sram_height sram_width
lassign [master_size $partition] partition_width partition_height
set core_width [expr {$die_width - 2 * $core_margin}]

set cell_area  0.0
set sram_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getName] eq $sram} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

set partition_y  $south_margin
set strip_y      [expr {$partition_y + $partition_height}]
set strip_height [snap_up [expr {($cell_area + $sram_area) / $target_utilization / $core_width}] $row_height]
set sram_y       [sram_on_tracks [expr {$strip_y + $block_halo}]]
set rows_y       [expr {$core_margin + [snap_up [expr {$sram_y + $sram_height + $block_halo - $core_margin}] $row_height]}]
set corridor_y   [expr {$strip_y + $strip_height}]
puts [format "strip: %.1f um2 of cells and %.1f um2 of SRAM at %.0f %%, %.2f um high, rows of logic %.2f um" \
    $cell_area $sram_area [expr {100 * $target_utilization}] $strip_height [expr {$corridor_y - $rows_y}]]

# ---------------------------------------------------------------------------
# Corridor
# ---------------------------------------------------------------------------

# M6 runs east-west over the whole strip, M2 (six tracks a row) and M4 only
# over the rows of logic, since the SRAMs block M1 to M4. The nets that the
# strip cannot carry at the given share of its tracks cross in a corridor
# above it on M2, M4 and M6.
set tech             [[ord::get_db] getTech]
set m4_pitch         [ord::dbu_to_microns [[$tech findLayer M4] getPitch]]
set m6_pitch         [ord::dbu_to_microns [[$tech findLayer M6] getPitch]]
set rows_tracks      [expr {6.0 / $row_height + 1.0 / $m4_pitch}]
set strip_tracks     [expr {int(($strip_height / $m6_pitch + ($corridor_y - $rows_y) * $rows_tracks) * $corridor_track_share)}]
set tracks_per_um    [expr {($rows_tracks + 1.0 / $m6_pitch) * $corridor_track_share}]
set corridor_height  [snap_up [expr {($corridor_nets - $strip_tracks) / $tracks_per_um}] $row_height]
puts [format "corridor: %d nets, %d over the strip, %.1f tracks per um, %.2f um high" \
    $corridor_nets $strip_tracks $tracks_per_um $corridor_height]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The corridor reaches the core's north edge, where only pins stand. The
# east edge must also hold its pins above the SRAM row on M4 and M6 at two
# tracks a pin, which may make the die taller.
set pin_band_y   [expr {$sram_y + $sram_height}]
set east_pins    [llength [concat eq_ready eq_valid [bus_bits eq_data 0 159] tx_out_valid [bus_bits tx_out_data 0 255]]]
set pins_per_um  [expr {1.0 / (2 * $m4_pitch) + 1.0 / (2 * $m6_pitch)}]
set pin_top      [expr {$pin_band_y + $east_pins / $pins_per_um + $core_margin}]
set die_height   [expr {$corridor_y + $corridor_height + $core_margin}]
if {$die_height < $pin_top} {
    set extra          [snap_up [expr {$pin_top - $die_height}] $row_height]
    set corridor_height [expr {$corridor_height + $extra}]
    set die_height     [expr {$die_height + $extra}]
    puts [format "pins: %d on the east edge need %.2f um above the SRAM row, corridor %.2f um" \
        $east_pins [expr {$east_pins / $pins_per_um}] $corridor_height]
} else {
    set extra 0.0
}
odb::dbStringProperty_create $block corridor_derivation [list $corridor_nets $strip_tracks $tracks_per_um $extra]
set row_width    [expr {4 * $partition_width + 3 * $channel_width}]
set partition_x0 [snap_down [expr {($die_width - $row_width) / 2.0}] $x_grid]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $flow_dir/common/tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "outline: die %.3f x %.3f um, partitions at y %.2f, SRAMs at y %.2f, corridor at y %.2f" \
    $die_width $die_height $partition_y $sram_y $corridor_y]

# ---------------------------------------------------------------------------
# Partitions and SRAMs
# ---------------------------------------------------------------------------

# SRAMs 2c and 2c+1 belong to channel c and lie side by side over its
# partition. Their pins are 24 nm M4 squares every 0.144 um along the north
# edge, reached from M5, so each SRAM's x origin is set on the 0.432 um grid
# at the offset that puts its pins under M5 tracks: 0 for MYR90 and 0.216 um
# for R270, counted from the core's west edge. The two stand 0.312 um apart,
# the nearest the two offsets allow.
set partitions [instances_of $partition]
set srams      [instances_of $sram]
if {[llength $partitions] != 4 || [llength $srams] != 8} {
    error "expected 4 partitions and 8 SRAMs, found [llength $partitions] and [llength $srams]"
}

set pair_gap    0.312
set pair_width  [expr {2 * $sram_width + $pair_gap}]
set west_limit  [expr {$core_margin + $block_halo}]
set east_limit  [expr {$die_width - $core_margin - $block_halo - $pair_width}]
set blockages   {}
for {set c 0} {$c < 4} {incr c} {
    set x [expr {$partition_x0 + $c * ($partition_width + $channel_width)}]
    place_macro -macro_name [lindex $partitions $c] -location [list $x $partition_y] -orientation R0

    set wanted  [expr {$x + ($partition_width - $pair_width) / 2.0 - $core_margin}]
    set west_x  [expr {$core_margin + round($wanted / $x_grid) * $x_grid}]
    if {$west_x < $west_limit} {
        set west_x [expr {$core_margin + [snap_up [expr {$west_limit - $core_margin}] $x_grid]}]
    } elseif {$west_x > $east_limit} {
        set west_x [expr {$core_margin + [snap_down [expr {$east_limit - $core_margin}] $x_grid]}]
    }
    set east_x  [expr {$west_x + $sram_width + $pair_gap}]
    place_macro -macro_name [lindex $srams [expr {2 * $c}]]     -location [list $west_x $sram_y] -orientation [lindex $sram_orientations 0]
    place_macro -macro_name [lindex $srams [expr {2 * $c + 1}]] -location [list $east_x $sram_y] -orientation [lindex $sram_orientations 1]

    lappend blockages keepout [list [expr {$x - $block_halo}] $strip_y \
        [expr {$x + $partition_width + $block_halo}] [expr {$strip_y + $block_halo}]]
    lappend blockages keepout [list [expr {$west_x - $block_halo}] [expr {$sram_y - $block_halo}] \
        [expr {$east_x + $sram_width + $block_halo}] [expr {$sram_y + $sram_height + $block_halo}]]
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
# Constants
# ---------------------------------------------------------------------------

# Synthesis ties every SRAM's write mask and unused data bits to one cell
# each, which would then need a buffer tree across the strip. Each pin gets
# a tie cell of its own instead, left to placement, which puts it next to
# the pin.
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
