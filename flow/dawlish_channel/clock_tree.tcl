# ===========================================================================
# clock_tree.tcl : dawlish_channel trees and the lane capture branch
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock muxes
# ---------------------------------------------------------------------------

# Every functional edge passes a domain's mux, so the muxes take the
# fast-Vt twin of their cell.
set muxes {}
foreach inst [$block getInsts] {
    if {[regexp {_clock_mux\.u_cell$} [$inst getName]]} {
        lappend muxes $inst
        replace_cell [$inst getName] [regsub {_R$} [[$inst getMaster] getName] _L]
    }
}
puts "clock muxes: [llength $muxes]"

# The fclk mux stands just above the capture band, straight north of the
# fclk pin, so that the capture branch leaves it without a detour.
set fclk_mux     [$block findInst u_fclk_clock_mux.u_cell]
set fclk_pin     [[lindex [[$block findBTerm fclk] getBPins] 0] getBBox]
set fclk_x       [expr {([$fclk_pin xMin] + [$fclk_pin xMax] - [[$fclk_mux getMaster] getWidth]) / 2}]
$fclk_mux setLocation $fclk_x [ord::microns_to_dbu [expr {$core_margin + $capture_band_height}]]
$fclk_mux setPlacementStatus PLACED
detailed_placement

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# ---------------------------------------------------------------------------
# Lane capture branch
# ---------------------------------------------------------------------------

# The tree builder buffers the few microns from the fclk pin to its mux as
# a long port wire. That buffer only adds delay here, so the mux takes the
# pin's net again.
set fclk_net [[$block findBTerm fclk] getNet]
foreach iterm [$fclk_net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
    }
    set tree_net [output_net $inst]
    foreach load [$tree_net getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $fclk_net
        }
    }
    puts "fclk pin buffer removed: [$inst getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tree_net
}

# The lane's capture registers, those of the lane_capture region, leave the
# tree and hang on one fast-Vt buffer fed straight from the mux. The FIFO
# storage stays on the tree behind it, so the capture-to-storage hop gets
# its hold from repair.
set capture_registers {}
foreach inst [[$block findGroup lane_capture] getInsts] {
    if {[[$inst getMaster] isSequential]} {
        lappend capture_registers $inst
    }
}
set mux_net           [[$fclk_mux findITerm Y] getNet]
set capture_buffer    [odb::dbInst_create $block [[ord::get_db] findMaster $capture_buffer_cell] fclk_capture_buffer]
set capture_net       [odb::dbNet_create $block fclk_capture]
$capture_net setSigType CLOCK
[$capture_buffer findITerm A] connect $mux_net
[$capture_buffer findITerm Y] connect $capture_net

set left_nets {}
set sum_x 0
set sum_y 0
foreach register $capture_registers {
    set clock_pin [$register findITerm CLK]
    lappend left_nets [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $capture_net
    lassign [$clock_pin getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
}
set count [llength $capture_registers]
$capture_buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
$capture_buffer setPlacementStatus PLACED

# Leaf buffers that held only capture registers are removed.
foreach net [lsort -unique $left_nets] {
    if {$net eq $mux_net || [llength [$net getITerms]] > 1} {
        continue
    }
    set leaf [[net_driver $net] getInst]
    puts "empty leaf removed: [$leaf getName]"
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
}
global_connect
detailed_placement
set_dont_touch [get_cells fclk_capture_buffer]
set_dont_touch [get_nets fclk_capture]
puts "capture branch: $count registers on [$capture_buffer getName]"
