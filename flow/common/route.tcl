# ===========================================================================
# route.tcl : global route, repair on routes and detailed route
# ===========================================================================

set timing_corners   {slow fast}
set clock_tree_built 1

source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/report.tcl

open_stage clock

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach {master layer adjustment} $macro_adjustments {
    foreach name [instances_of $master] {
        set box [[[ord::get_db_block] findInst $name] getBBox]
        set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] \
            -layer $layer -adjustment $adjustment
    }
}

utl::teeStringBegin
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
set route_messages [utl::teeStringEnd]
estimate_parasitics -global_routing
report_stage_figures global_route $tree_clocks $figure_nets

# Global routing stops with an error only where tracks run out. Overflow
# against the adjusted capacity alone passes, so the last counts are kept
# beside the figures.
set stream [open $build_dir/global_route.figures a]
foreach line [split $route_messages \n] {
    if {[regexp {GRT-9038|GRT-9011} $line]} {
        puts $stream "global_route $line"
    }
}
close $stream

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

global_route -start_incremental
if {$route_repair_design} {
    repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement -verbose
report_stage_figures repaired $tree_clocks $figure_nets
write_db $build_dir/global_route.odb

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# The router ends a call once its rounds stop closing places by the
# hundred, and a further call goes on from what it left. Calls repeat while
# markers remain, up to route_calls.
proc route_markers {file} {
    set stream [open $file]
    set count [regexp -all {violation type:} [read $stream]]
    close $stream
    return $count
}

# Vias into the pins of the given layers stay inside the pins, where a
# level's macros have pins too close to their own supply rails for a via's
# enclosure.
proc route_details {} {
    set pin_vias {}
    if {$::via_in_pin_layers ne ""} {
        lassign $::via_in_pin_layers bottom top
        set pin_vias [list -via_in_pin_bottom_layer $bottom -via_in_pin_top_layer $top]
    }
    for {set call 1} {$call <= $::route_calls} {incr call} {
        detailed_route -output_drc $::build_dir/route_drc.rpt \
            -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
            -top_routing_layer $::top_layer \
            -droute_end_iter $::route_iterations \
            -droute_time_limit $::route_time_limit \
            {*}$pin_vias \
            -verbose 1
        set markers [route_markers $::build_dir/route_drc.rpt]
        puts "detailed route call $call: $markers markers"
        if {$markers == 0} {
            break
        }
        if {$call > 1} {
            tear_up_marked_nets $::build_dir/route_drc.rpt
        }
    }
}

# Where further calls leave the same markers, every signal net whose wires'
# bounding box comes within a micron of a marker loses its wires and is
# routed afresh, so that the router may take the neighbours' tracks too.
proc tear_up_marked_nets {file} {
    set stream [open $file]
    set text   [read $stream]
    close $stream
    set block  [ord::get_db_block]
    set reach  [ord::microns_to_dbu 1.0]
    set places {}
    foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        lappend places [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
    }
    set torn 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set box [[$net getWire] getBBox]
        foreach place $places {
            lassign $place x1 y1 x2 y2
            if {[$box xMin] < $x2 + $reach && [$box xMax] > $x1 - $reach &&
                [$box yMin] < $y2 + $reach && [$box yMax] > $y1 - $reach} {
                odb::dbWire_destroy [$net getWire]
                incr torn
                break
            }
        }
    }
    puts "nets torn up at the markers: $torn"
}

route_details

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------

# The driver of each net over the slew limit on the extracted wires takes
# the next drive strength of its cell. Electrical repair on the routed
# design would also buffer against crosstalk, which no limit asks for.
proc size_up_slew_drivers {} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set block   [ord::get_db_block]
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)/(\S+)\s.*VIOLATED} $line - inst_name term_name]} {
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            continue
        }
        set driver [net_driver [[$inst findITerm $term_name] getNet]]
        if {$driver ne "NULL" && [$driver getInst] ni $drivers} {
            lappend drivers [$driver getInst]
        }
    }
    set sized 0
    foreach inst $drivers {
        if {![regexp {^(.*x)(\d+)(f?_ASAP7_75t_[RLS])$} [[$inst getMaster] getName] - stem strength tail]} {
            continue
        }
        for {set next [expr {$strength + 1}]} {$next <= 16} {incr next} {
            if {[[ord::get_db] findMaster $stem$next$tail] ne "NULL"} {
                $inst setPlacementStatus PLACED
                replace_cell [$inst getName] $stem$next$tail
                incr sized
                break
            }
        }
    }
    puts "drivers sized up for slew: $sized of [llength $drivers]"
    return $sized
}

# Extracted wires for every corner. Extraction alone loads one corner, so
# its file is read back for each, as the final stage does.
proc extract_for_timing {} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/route.spef
    foreach corner $::timing_corners {
        read_spef -corner $corner $::build_dir/route.spef
    }
}

# Cells that stand keep their places while an edit's cells are legalized.
proc lock_placed_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_cells {cells} {
    foreach inst $cells {
        if {[$inst isValid] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# At the top, hold read 50 ps worse on extracted wires than on global
# routes, at the realigner's registers and the SRAMs' addresses. Setup and
# hold are repaired once more on the extracted design, and drivers of nets
# over the slew limit are sized up. Cells that stand keep their places, and
# the nets that changed are routed again. Routing them can push other nets
# over the slew limit, so extraction and sizing repeat until none is over,
# three rounds more at most. Each round ends with a route, since extraction
# drops the router's patches.
for {set round 1} {$round <= 4} {incr round} {
    extract_for_timing
    global_route -start_incremental
    set standing [lock_placed_cells]
    if {$round == 1} {
        repair_timing -setup -setup_margin $setup_margin
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    }
    set sized [size_up_slew_drivers]
    detailed_placement
    unlock_cells $standing
    global_connect
    global_route -end_incremental
    route_details
    puts "after repair round $round on extracted wires: [route_markers $build_dir/route_drc.rpt] markers"
    if {$round > 1 && $sized == 0} {
        break
    }
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

write_def [stage_path route def]
report_stage_figures route $tree_clocks $figure_nets
write_db [stage_path route odb]
