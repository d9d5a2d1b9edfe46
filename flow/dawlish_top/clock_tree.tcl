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

# The clock input of a pin, or of the leaf buffer that it has to itself,
# and the tree net the given number of levels up from it.
proc clock_input_up {pin levels} {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL" && [llength [[$iterm getNet] getITerms]] == 2
            && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set iterm [[$driver getInst] findITerm A]
    }
    set net [$iterm getNet]
    for {set level 0} {$level < $levels} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "[get_full_name $pin]: no tree buffer $levels levels up"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list $iterm $net]
}

# A leaf net left with only its driver goes with that buffer, and so on up.
proc remove_empty_leaves {leaf} {
    while {[llength [$leaf getITerms]] == 1 && [llength [$leaf getBTerms]] == 0} {
        set buffer [[lindex [$leaf getITerms] 0] getInst]
        set input  [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $leaf
        set leaf $input
    }
}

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
        lassign [clock_input_up $pin $levels] iterm net
        set leaf [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        incr moved
        remove_empty_leaves $leaf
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
# Sized branches
# ---------------------------------------------------------------------------

# Where the setup gives a group a sized branch (sized_branches: group, its
# clock pins as in early_branches, tree levels up, buffers in the branch,
# the buffer cell, and the register clock pins that the offset is read
# at), the pins leave their leaves for the net that many levels up, behind
# a branch of their own. The cell is named by the setup, from routed
# layouts judged by sign-off's port-register item: the placement's wires
# read such an offset 11 to 17 ps over the routed layout's (the tree's lower
# levels read late on them, and the branch skips those), so the offset that
# is printed here, the earliest read pin's late arrival ahead of the mean
# late arrival of the top's core_clk registers, chooses nothing.
proc register_clock_pins {clock_name} {
    set pins {}
    foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
        if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            foreach pin [get_pins -quiet [get_full_name $cell]/CLK] {
                lappend pins [get_full_name $pin]
            }
        }
    }
    return $pins
}

proc late_arrivals {pins} {
    set times {}
    foreach pin $pins {
        set arrival [pin_arrival $pin core_clk rise]
        if {[llength $arrival] == 2} {
            lappend times [lindex $arrival 1]
        }
    }
    return $times
}

proc pin_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach pin [get_pins $pattern] {
            lappend names [get_full_name $pin]
        }
    }
    return $names
}

# The clock input of each pin, or of the leaf buffer that it has to
# itself, leaves its net for a branch buffer on the net the given levels
# up; pins whose upper nets differ get a buffer each. A buffer left with
# no load goes. Returns the branch buffers' names.
proc sized_branch {group pins levels first_cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $first_cell]
    array set terms {}
    foreach pin [get_pins $pins] {
        lassign [clock_input_up $pin $levels] iterm net
        lappend terms([$net getName]) $iterm
    }
    set buffers {}
    set index 0
    foreach upper_name [lsort [array names terms]] {
        set name   ${group}_branch_buffer_$index
        set buffer [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block ${group}_branch_$index]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect [$block findNet $upper_name]
        [$buffer findITerm Y] connect $branch
        set sum_x 0
        set sum_y 0
        set leaves {}
        foreach iterm $terms($upper_name) {
            lappend leaves [$iterm getNet]
            $iterm disconnect
            $iterm connect $branch
            lassign [$iterm getAvgXY] - x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $terms($upper_name)]
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        foreach leaf [lsort -unique $leaves] {
            remove_empty_leaves $leaf
        }
        lappend buffers $name
        incr index
    }
    return $buffers
}

if {[info exists sized_branches] && [llength $sized_branches] > 0} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    foreach {group pin_patterns levels stages cell read_patterns} $sized_branches {
        set pins    [pin_names $pin_patterns]
        set buffers [sized_branch $group $pins $levels $cell]
        foreach buffer $buffers {
            set output [[[[ord::get_db_block] findInst $buffer] findITerm Y] getNet]
            for {set stage 2} {$stage <= $stages} {incr stage} {
                set added [insert_buffer -net [$output getName] -buffer_cell $cell \
                    -buffer_name ${buffer}_$stage -net_name [$output getName]_$stage]
                lappend buffers [get_full_name $added]
                set output [[[[ord::get_db_block] findInst [get_full_name $added]] findITerm Y] getNet]
            }
        }
        estimate_parasitics -placement
        set everyone [late_arrivals [register_clock_pins core_clk]]
        set ours     [late_arrivals [pin_names $read_patterns]]
        set mean     [expr {[tcl::mathop::+ {*}$everyone] / [llength $everyone]}]
        set offset   [expr {$mean - [tcl::mathfunc::min {*}$ours]}]
        foreach buffer $buffers {
            set_dont_touch [get_cells $buffer]
        }
        puts [format "sized branch %-14s %3d clock pins behind %d %s, offset %.1f ps on the placement's wires (mean %.1f ps)" \
            $group [llength $pins] [llength $buffers] $cell $offset $mean]
    }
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
