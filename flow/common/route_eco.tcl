# ===========================================================================
# route_eco.tcl : scripted edits on the routed database
# ===========================================================================

set timing_corners   {slow fast}
set clock_tree_built 1

source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/routing.tcl

open_stage route
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

# Each round extracts the routed wires and finds, by query, every endpoint
# whose hold fails at either corner. A buffer before each such pin adds
# hold delay on that path alone; the pin's old net loses its wires, so that
# both nets are routed afresh. With nothing failing the database passes
# unchanged.
#
# A level may set the least hold slack kept (eco_hold_margin, in ps; 0 if
# not given) and have output ports repaired too (eco_hold_ports 1): the
# buffer then goes before the input of the port's own buffer.
set eco_margin_ps [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 0.0}]
set eco_on_ports  [expr {[info exists eco_hold_ports] && $eco_hold_ports}]
for {set round 1} {$round <= $eco_rounds} {incr round} {
    extract_for_timing route_eco
    set failing {}
    foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $eco_margin_ps] {
        if {[$end slack] * 1e12 >= $eco_margin_ps} {
            continue
        }
        if {![[$end pin] is_top_level_port]} {
            lappend failing [get_full_name [$end pin]]
        } elseif {$eco_on_ports} {
            set port_net [$block findNet [get_full_name [get_nets -of_objects [$end pin]]]]
            set driver   [net_driver $port_net]
            if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
                error "route_eco: output [get_full_name [$end pin]] has no port buffer"
            }
            lappend failing [[$driver getInst] getName]/A
        }
    }
    # Output ports that share a port buffer's input are repaired once.
    if {$eco_on_ports} {
        set failing [lsort -unique $failing]
    }
    puts "route_eco round $round: [llength $failing] endpoints under $eco_margin_ps ps of hold"
    if {[llength $failing] == 0} {
        break
    }
    route_edit {
        foreach pin_name $failing {
            set pin [get_pins $pin_name]
            set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
            set buffer [insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "hold buffer [get_full_name $buffer] ($eco_hold_cell) before $pin_name"
        }
    }
    puts "after the edits: [route_markers $build_dir/route_drc.rpt] markers"
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

write_def [stage_path route_eco def]
report_stage_figures route_eco $tree_clocks $figure_nets
write_db [stage_path route_eco odb]
