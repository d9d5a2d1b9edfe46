# ===========================================================================
# scan_enable.tcl : scan_en buffer tree built by location
# ===========================================================================

# The loads of scan_en are split in halves across their longer side until
# each group has at most max_fanout pins. Each group gets a buffer at its
# centre, and the buffers are grouped the same way, level by level, until
# the port drives no more than max_fanout of them.

set block           [ord::get_db_block]
set enable_net      [[$block findBTerm scan_en] getNet]
set enable_buffer   [[ord::get_db] findMaster $scan_enable_buffer]

proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_loads [lrange $sorted $half end] $limit]]
}

set loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
}

set level 0
set buffers 0
while {[llength $loads] > $max_fanout} {
    set drivers {}
    set index 0
    foreach group [split_loads $loads $max_fanout] {
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
        # Buffer and net take different names: a netlist reader refuses an
        # instance that shares its name with a net.
        set buffer [odb::dbInst_create $block $enable_buffer "scan_en_tree_${level}_$index"]
        set net    [odb::dbNet_create $block "scan_en_net_${level}_$index"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend drivers [list [$buffer findITerm A] $x $y]
        incr index
        incr buffers
    }
    foreach driver $drivers {
        [lindex $driver 0] connect $enable_net
    }
    set loads $drivers
    incr level
}
global_connect

# The tree's buffers are kept from removal, because repairs would rebuild
# the tree as chains of repeaters. They may still be sized.
set_dont_touch [get_cells scan_en_tree_*]
puts "scan_en tree: $buffers buffers in $level levels"
