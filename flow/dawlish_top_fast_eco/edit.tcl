# ===========================================================================
# edit.tcl : spare cells connected on the 1 GHz top's final layout
# ===========================================================================

set timing_corners   {slow fast}
set clock_tree_built 1

source [file dirname [info script]]/../dawlish_top/setup.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]

# Generated from the change table: eco_connections, eco_endpoints
source $::env(ECO_PATCH)

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

# Only connections change. A spare's input leaves its tie net for a logic
# net, its output takes a new net, and the changed endpoint's pin moves to
# the new logic. A net that loses a pin is routed again whole; one that
# only gains pins keeps its wiring and gets a branch.
set new_nets      {}
set losing_nets   {}
array set added_pins {}

foreach edit [concat $eco_connections $eco_endpoints] {
    lassign $edit inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "no pin $inst_name/$pin_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend new_nets $net_name
    }
    set old [$iterm getNet]

    # The base holds its spares and their tie nets with dont_touch, which
    # stays once the pin is moved.
    set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
            error "$inst_name/$pin_name is on $net_name already"
        }
        lappend losing_nets [$old getName]
        lappend held $old [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    foreach {object flag} $held {
        $object setDoNotTouch $flag
    }
    lappend added_pins($net_name) "$inst_name/$pin_name"
}

set losing_nets [lsort -unique $losing_nets]
foreach name $losing_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Nets that gain pins and lose none keep their wires.
set branch_nets {}
foreach name [lsort [array names added_pins]] {
    if {$name ni $new_nets && $name ni $losing_nets} {
        lappend branch_nets $name
    }
}

# ---------------------------------------------------------------------------
# Lists for the route stage
# ---------------------------------------------------------------------------

set stream [open $build_dir/edit_nets.tcl w]
puts $stream "# Written by the edit stage: the nets that the route stage routes"
puts $stream "set eco_new_nets [list [lsort $new_nets]]"
puts $stream "set eco_rerouted_nets [list $losing_nets]"
puts $stream "set eco_branches {"
foreach name $branch_nets {
    puts $stream "    [list [list $name $added_pins($name)]]"
}
puts $stream "}"
close $stream

# The flow's own figures on the block, which the floorplan check reads, do
# not pass through a DEF.
set stream [open $build_dir/edit_properties.tcl w]
puts $stream "# Written by the edit stage: the flow's figures on the block"
foreach {name kind} {synthesized_cell_area Double corridor_derivation String floorplan_blockages String} {
    set property [odb::db${kind}Property_find $block $name]
    if {$property eq "NULL"} {
        error "the base has no block figure $name"
    }
    puts $stream [list set block_figures($name) [list $kind [$property getValue]]]
}
close $stream

set stream [open $build_dir/edit_branches.txt w]
puts $stream [join $branch_nets \n]
close $stream

puts "edit: [llength [concat $eco_connections $eco_endpoints]] pins connected, [llength $new_nets] new nets, [llength $losing_nets] nets routed again, [llength $branch_nets] nets with a branch"

write_def [stage_path edit def]
write_db [stage_path edit odb]
