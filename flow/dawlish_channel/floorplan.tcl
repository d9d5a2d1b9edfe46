# ===========================================================================
# floorplan.tcl : dawlish_channel outline, pins, taps and grid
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

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The height follows from the synthesized cell area at the starting
# utilization, over the fixed width less the core margins, unless the setup
# fixes the rows (core_rows). The stage's log prints the outline that it
# builds, and the specification's floorplan section derives the frozen one.
set block        [ord::get_db_block]
set site         [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set site_width   [ord::dbu_to_microns [$site getWidth]]
set row_height   [ord::dbu_to_microns [$site getHeight]]
set cell_area    0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_width   [expr {$partition_width - 2 * $core_margin}]
set core_sites   [expr {round($core_width / $site_width)}]
set core_rows    [expr {$core_rows ne "" ? $core_rows : int(ceil($cell_area / $target_utilization / $core_width / $row_height))}]

initialize_floorplan -site $site_name -sites $core_sites -rows $core_rows -core_space $core_margin
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area
source $flow_dir/common/tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set die [$block getDieArea]
puts [format "outline: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f %%" \
    $cell_area $core_width [expr {$core_rows * $row_height}] \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
    [expr {100.0 * $cell_area / ($core_width * $core_rows * $row_height)}]]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

source $flow_dir/dawlish_channel/pins.tcl

# ---------------------------------------------------------------------------
# Taps and power grid
# ---------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
source $flow_dir/dawlish_channel/pdn.tcl

# ---------------------------------------------------------------------------
# Capture flops
# ---------------------------------------------------------------------------

# The lane's capture flops sit in a band just above its pins, so that the
# forwarded clock branch and the 33 data wires stay short and alike.
set lane_ports  [concat [bus_bits adc_data 0 31] adc_valid]
set lane_x      [expr {$partition_width / 2.0}]
set band_box    [list [expr {$lane_x - 12.0}] $core_margin [expr {$lane_x + 12.0}] [expr {$core_margin + $capture_band_height}]]
hold_port_registers lane_capture $lane_ports $band_box

# capture_valid has a synchronous clear ahead of it, so it is found by name
# and joins the data registers in the band.
set capture_group [$block findGroup lane_capture]
foreach inst [$block getInsts] {
    if {[regexp {^u_lane_fifo\.capture_} [$inst getName]] && [[$inst getMaster] isSequential] && [$inst getGroup] eq "NULL"} {
        $capture_group addInst $inst
        puts "region lane_capture: [$inst getName] added by name"
    }
}

# ---------------------------------------------------------------------------
# Scan swap
# ---------------------------------------------------------------------------

source $flow_dir/common/scan_swap.tcl

check_supplies
save_stage floorplan
