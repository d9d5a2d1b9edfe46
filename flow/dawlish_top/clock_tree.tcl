# ===========================================================================
# clock_tree.tcl : dawlish_top trees and lane port buffers
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock muxes
# ---------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[regexp {_clock_mux\.u_cell$} [$inst getName]]} {
        replace_cell [$inst getName] [regsub {_R$} [[$inst getMaster] getName] _L]
    }
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# The SRAMs stay on the register tree, and the partitions' views give their
# insertion (max_clock_tree_path), so the tree clocks the top's registers and
# SRAMs with the partitions' registers. The first full pass hung the SRAMs
# on the nearest leaves after the tree: their wires made those leaves 20 to
# 70 ps late, and the repair behind the tree added twice the cells.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# ---------------------------------------------------------------------------
# Partition clock pins
# ---------------------------------------------------------------------------

# A partition's view gives the tree the insertion of its latest clock edge,
# about 20 ps over that of its registers' rising edge, so the tree clocks the
# top's registers that much after the partitions' (run 16). One more tree
# buffer in front of each partition's core_clk pin brings its registers to
# the top's.
foreach name [instances_of $partition] {
    insert_buffer -load_pins [list $name/core_clk] -buffer_cell [lindex $clock_buffers 0] \
        -buffer_name ${name}_clock_buffer -net_name ${name}_core_clk
}

# ---------------------------------------------------------------------------
# Lane clock port buffers
# ---------------------------------------------------------------------------

# fclk0 to fclk3 have no register at this level, so the tree builder may
# leave them bare. Each then gets one fast-Vt buffer by its pin, the port
# buffer of the top's 40 ps share of the lane's clock budget.
foreach n {0 1 2 3} {
    set loads [[[$block findBTerm fclk$n] getNet] getITerms]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        continue
    }
    set pin [[lindex [[$block findBTerm fclk$n] getBPins] 0] getBBox]
    set x   [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    insert_buffer -net fclk$n -buffer_cell $lane_clock_buffer -location [list $x 2.0] \
        -buffer_name fclk${n}_port_buffer -net_name fclk${n}_buffered
}
global_connect
detailed_placement
