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
# about 20 ps over that of its registers' rising edge, so the tree clocks
# the top's registers that much after the partitions' (run 16). Tree
# buffers in front of each partition's core_clk pin, and in front of its
# scan_clk pin, set the partitions' registers against the top's in each
# mode; the setup gives their number and its reason.
foreach {pin count} [list core_clk $partition_clock_buffers scan_clk $partition_scan_clock_buffers] {
    foreach name [instances_of $partition] {
        set load_pins [list $name/$pin]
        for {set n 1} {$n <= $count} {incr n} {
            set buffer [insert_buffer -load_pins $load_pins -buffer_cell [lindex $clock_buffers 0] \
                -buffer_name ${name}_${pin}_buffer -net_name ${name}_${pin}]
            set load_pins [list [get_full_name $buffer]/A]
        }
    }
}

# ---------------------------------------------------------------------------
# Early branches
# ---------------------------------------------------------------------------

# A group that lacks hold from clock arrival is clocked ahead of the others
# by a branch taken before the leaves: each of its clock pins leaves its
# leaf net for the net that drives that leaf's buffer, the given number of
# levels up. A pin that has a leaf buffer of its own keeps it, and that
# buffer's input moves instead, so that the upper net does not carry the
# pin's load. A buffer left with no load goes.
proc clock_branch_up {pin_pattern levels} {
    set block [ord::get_db_block]
    set moved 0
    foreach pin [get_pins $pin_pattern] {
        set iterm [sta::sta_to_db_pin $pin]
        set driver [net_driver [$iterm getNet]]
        if {$driver ne "NULL" && [llength [[$iterm getNet] getITerms]] == 2
                && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set iterm [[$driver getInst] findITerm A]
        }
        set net   [$iterm getNet]
        for {set level 0} {$level < $levels} {incr level} {
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                error "[get_full_name $pin]: no tree buffer $levels levels up"
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        set leaf [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        incr moved
        while {[llength [$leaf getITerms]] == 1 && [llength [$leaf getBTerms]] == 0} {
            set buffer [[lindex [$leaf getITerms] 0] getInst]
            set input  [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $leaf
            set leaf $input
        }
    }
    if {$moved == 0} {
        error "early branch: no pin matches $pin_pattern"
    }
    return $moved
}

foreach {group pin_patterns levels} $early_branches {
    set moved 0
    foreach pattern $pin_patterns {
        incr moved [clock_branch_up $pattern $levels]
    }
    puts [format "early branch %-14s %3d clock pins %d levels up" $group $moved $levels]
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
