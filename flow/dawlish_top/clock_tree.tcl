# ===========================================================================
# clock_tree.tcl : dawlish_top trees, SRAM clocks and lane port buffers
# ===========================================================================

# ---------------------------------------------------------------------------
# SRAM clocks off the tree
# ---------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers that they talk to. Their clock pins come off
# the clock before the tree is built and join the register tree after.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} {
        continue
    }
    foreach pin $sram_clock_names {
        set iterm [$inst findITerm $pin]
        lappend sram_clock_pins $iterm [$iterm getNet]
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the tree: [expr {[llength $sram_clock_pins] / 2}]"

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

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# ---------------------------------------------------------------------------
# SRAM clocks on the register tree
# ---------------------------------------------------------------------------

# Each SRAM takes the leaf of the tree that it was on, among those that
# drive registers, whose buffer stands nearest its clock pins.
proc tree_leaves {root} {
    set leaves {}
    set nets   [list $root]
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                lappend nets [output_net [$iterm getInst]]
            } elseif {[$master isSequential] && $net ni $leaves} {
                lappend leaves $net
            }
        }
    }
    return $leaves
}

proc nearest_leaf {leaves iterm} {
    lassign [$iterm getAvgXY] - x y
    set best      NULL
    set distance  1e18
    foreach net $leaves {
        lassign [[net_driver $net] getAvgXY] - driver_x driver_y
        set d [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$d < $distance} {
            set best     $net
            set distance $d
        }
    }
    return $best
}

foreach {iterm net} $sram_clock_pins {
    set leaf [nearest_leaf [tree_leaves $net] $iterm]
    $iterm connect $leaf
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName]"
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
