# ===========================================================================
# route.tcl : the ECO's nets routed with every other wire held
# ===========================================================================

# The router moves wires of nets that it was not asked to route, so the
# ECO's nets are routed in a session of their own, read from the edit's
# DEF, in which every other net is special with its shapes as special
# wires. The route stage's DEF holds only this session's wires of the ECO's
# nets; the splice puts them into the edit's DEF.
set timing_corners   {slow}

source [file dirname [info script]]/../dawlish_top/setup.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl

read_def [stage_path edit def]
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

source $build_dir/edit_nets.tcl

# ---------------------------------------------------------------------------
# Held wires
# ---------------------------------------------------------------------------

# A via's shape is its outline placed, so its origin is the outline's
# corner less the via's own.
proc hold_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set swire    [odb::dbSWire_create $net ROUTED]
    set shape    [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set count    0
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set outline [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$outline xMin]}] [expr {[$shape yMin] - [$outline yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

# The wire rectangles of a net on the given layers
proc wire_rectangles {net layers} {
    set rectangles {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shape    [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getName] in $layers} {
            lappend rectangles [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $rectangles
}

proc pin_centre {name} {
    set split [string last / $name]
    set inst  [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
    set box   [[$inst findITerm [string range $name [expr {$split + 1}] end]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Branches
# ---------------------------------------------------------------------------

# A net that gains pins keeps its wires, held as its own special wires, and
# its old pins leave it for this session. A pin of the net's own is placed
# on the segment of its wire nearest to the new pins, so that the router
# draws only the branch from there.
set branch_count 0
foreach branch $eco_branches {
    lassign $branch name pins
    set net [$block findNet $name]
    set rectangles [wire_rectangles $net $eco_branch_layers]
    if {[llength $rectangles] == 0} {
        error "net $name has no wire on $eco_branch_layers to start a branch from"
    }
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [pin_centre $pin] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    # Wire segments are preferred to the router's patches, which lie off
    # the net's points.
    set best {}
    set best_gap -1
    foreach rectangle $rectangles {
        lassign $rectangle layer x_low y_low x_high y_high
        set long  [expr {max($x_high - $x_low, $y_high - $y_low)}]
        set short [expr {min($x_high - $x_low, $y_high - $y_low)}]
        set near_x [expr {min(max($x, $x_low), $x_high)}]
        set near_y [expr {min(max($y, $y_low), $y_high)}]
        set gap [expr {abs($near_x - $x) + abs($near_y - $y) + ($long < 4 * $short ? 1000000 : 0)}]
        if {$best_gap < 0 || $gap < $best_gap} {
            set best_gap $gap
            set best [list $layer $near_x $near_y $x_low $y_low $x_high $y_high]
        }
    }
    hold_wire $net
    foreach iterm [$net getITerms] {
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$pin_name ni $pins} {
            $iterm disconnect
        }
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
    }

    # The start pin is the whole wire segment, which leaves the router its
    # choice of access point along it.
    lassign $best layer near_x near_y x_low y_low x_high y_high
    set bterm [odb::dbBTerm_create $net eco_branch_$branch_count]
    $bterm setSigType SIGNAL
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x_low $y_low $x_high $y_high
    $bpin setPlacementStatus FIRM
    incr branch_count
}

# ---------------------------------------------------------------------------
# Every other net held
# ---------------------------------------------------------------------------

set routed_names [concat $eco_new_nets $eco_rerouted_nets [lmap branch $eco_branches {lindex $branch 0}]]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed_names} {
        continue
    }
    incr held_shapes [hold_wire $net]
    $net setSpecial
    incr held_nets
}
puts "route: [llength $routed_names] nets to route ($branch_count branches), $held_nets nets held with $held_shapes shapes"

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -verbose
detailed_route -output_drc $build_dir/route_drc.rpt \
    -bottom_routing_layer $eco_bottom_layer \
    -top_routing_layer $eco_top_layer \
    -verbose 1
set markers [regexp -all {violation type:} [read [open $build_dir/route_drc.rpt]]]
puts "route: $markers markers"

# Only the ECO's nets go to the splice.
set stream [open $build_dir/route_nets.txt w]
puts $stream [join $routed_names \n]
close $stream
write_def [stage_path route_scratch def]
