# ===========================================================================
# route.tcl : global route, repair on routes and detailed route
# ===========================================================================

set timing_corners   {slow fast}
set clock_tree_built 1

source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/routing.tcl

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
repair_setup $setup_margin
if {$hold_repair_on_global_routes} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}[hold_repair_options]
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement -verbose
report_stage_figures repaired $tree_clocks $figure_nets
write_db $build_dir/global_route.odb

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

route_details

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------

# At the top, hold read 50 ps worse on extracted wires than on global
# routes, at the realigner's registers and the SRAMs' addresses. Setup and
# hold are repaired once more on the extracted design, and drivers of nets
# over the slew limit are sized up. Cells that stand keep their places, and
# the nets that changed are routed again. Routing them can push other nets
# over the slew limit, so extraction and sizing repeat until none is over,
# three rounds more at most. Each round ends with a route, since extraction
# drops the router's patches.
#
# A level may instead repair hold after the last sizing
# (hold_repair_after_sizing 1), since sizing a driver up after the repair
# takes back hold that the repair gave: the rounds then size drivers until
# none is over the limit, repair hold in that round, and stop once a round
# neither sizes nor repairs. Such a level may also return fast-Vt cells
# with setup to spare (vt_return_margin) in the first round, ahead of any
# hold repair, so that no hold buffer stands behind a cell that is later
# made slow again. The database and wires before the repair are kept for
# the hold report.
set hold_after_sizing [expr {[info exists hold_repair_after_sizing] && $hold_repair_after_sizing}]
set rounds [expr {$hold_after_sizing ? 6 : 4}]
for {set round 1} {$round <= $rounds} {incr round} {
    extract_for_timing
    if {$round == 1 && $hold_after_sizing} {
        write_db $build_dir/route_detailed.odb
        file copy -force $build_dir/route.spef $build_dir/route_detailed.spef
    }
    set held 0
    set vt_return {}
    if {$round == 1 && [info exists vt_return_margin] && $vt_return_margin ne ""} {
        set vt_return {return_fast_vt $vt_return_margin}
    }
    route_edit {
        if {$round == 1} {
            repair_timing -setup -setup_margin $setup_margin
            if {!$hold_after_sizing} {
                repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}[hold_repair_options]
            }
        }
        set sized [size_up_slew_drivers]
        if {$hold_after_sizing && $sized == 0} {
            set held [repair_hold_counted]
        }
    } $vt_return
    puts "after repair round $round on extracted wires: [route_markers $build_dir/route_drc.rpt] markers"
    if {$round > 1 && $sized == 0 && $held == 0} {
        break
    }
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

write_def [stage_path route def]
report_stage_figures route $tree_clocks $figure_nets
write_db [stage_path route odb]
