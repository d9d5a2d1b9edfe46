# ===========================================================================
# routing.tcl : detailed route calls, extraction and edit locks
# ===========================================================================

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

# Extracted wires for every corner, in the stage's own SPEF, for the route,
# ECO and final stages. Extraction alone loads one corner, so its file is
# read back for each.
proc extract_for_timing {{stage route}} {
    if {$::timing_extraction eq "openroad"} {
        # OpenROAD extracts the routed layout from its DEF as sign-off does,
        # in a session of its own.
        write_def $::build_dir/$stage.extracted.def
        set ::env(EXTRACT_LEFS)  $::layout_lefs
        set ::env(EXTRACT_DEF)   $::build_dir/$stage.extracted.def
        set ::env(EXTRACT_RC)    $::platform_dir/setRC.tcl
        set ::env(EXTRACT_RULES) $::platform_dir/rcx_patterns.rules
        set ::env(EXTRACT_SPEF)  $::build_dir/$stage.spef
        exec openroad -no_init -exit $::flow_dir/common/extract.tcl > $::build_dir/$stage.extract.log 2>@1
    } else {
        extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
        write_spef $::build_dir/$stage.spef
    }
    foreach corner $::timing_corners {
        read_spef -corner $corner $::build_dir/$stage.spef
    }
}

# An edit on the routed design. Cells that stand keep their places while the
# edit's cells are legalized, and the nets that changed are routed again.
proc route_edit {edit {unlocked_edit {}}} {
    global_route -start_incremental
    # An edit that only changes cells' masters in place, which the repair
    # does not make on locked cells, runs before the lock.
    if {$unlocked_edit ne ""} {
        uplevel #0 $unlocked_edit
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    uplevel #0 $edit
    detailed_placement
    foreach inst $locked {
        if {[$inst isValid] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_connect
    global_route -end_incremental
    route_details
}

# Hold repair to the level's margin, with the number of cells that it
# added.
proc repair_hold_counted {} {
    set before [llength [[ord::get_db_block] getInsts]]
    repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent {*}[hold_repair_options]
    set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
    puts "hold repair on extracted wires: $added cells"
    return $added
}

# Cells with setup to spare give it back for power: fast-Vt cells return
# to a slower Vt and cells are sized down, down to the margin. Cells on the
# setup paths from the inputs that vt_return_kept_inputs names keep their
# Vt and size, since flat timing reads those paths tighter than the
# level's own port reference does.
proc return_fast_vt {margin} {
    set kept {}
    if {[info exists ::vt_return_kept_inputs] && $::vt_return_kept_inputs ne ""} {
        foreach end [find_timing_paths -from [get_ports $::vt_return_kept_inputs] -path_delay max \
                -group_path_count 1000000 -endpoint_path_count 1] {
            foreach pin [[$end path] pins] {
                if {[catch {get_full_name [get_cells -quiet -of_objects $pin]} name] == 0 && $name ne ""} {
                    lappend kept $name
                }
            }
        }
    }
    set kept [lsort -unique $kept]
    if {[llength $kept] > 0} {
        set_dont_touch [get_cells $kept]
    }
    set before [fast_vt_cells]
    repair_timing -recover_power 100 -setup_margin $margin
    if {[llength $kept] > 0} {
        unset_dont_touch [get_cells $kept]
    }
    puts "fast Vt returned down to $margin ps of setup: SLVT cells $before -> [fast_vt_cells], [llength $kept] cells kept on input paths"
}

proc fast_vt_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *_SL [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
