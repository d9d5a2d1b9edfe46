# ===========================================================================
# stage.tcl : stage databases, netlist queries and stage checks
# ===========================================================================

proc stage_path {stage suffix} {
    return $::build_dir/$stage.$suffix
}

proc save_stage {stage} {
    write_db  [stage_path $stage odb]
    write_def [stage_path $stage def]
}

proc open_stage {stage} {
    read_db [stage_path $stage odb]
    read_constraints $::sdc_file
    source $::env(PLATFORM_DIR)/setRC.tcl

    # Clock wires are priced on M5, where the trunks run, because the
    # platform's default clock wire is over twice as resistive.
    set_wire_rc -clock -layer M5

    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        follow_clock_tree
    }
}

# Behind the tree the port budgets count from the registers' mean clock
# arrival, so the constraints are read again once the tree is timed.
proc follow_clock_tree {} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    read_constraints $::sdc_file
    set_propagated_clock [all_clocks]
    release_static_selects
}

# The flow's constraints leave test_mode free, so the timer infers a gating
# check where it selects a clock mux, against the other clock's far edge.
# The select is static in every mode, and the sign-off modes hold it by case
# analysis, so the layout drops the arcs from the selects.
proc release_static_selects {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_clock_mux\.u_cell$} [$inst getName]]} {
            foreach pin {A2 B2} {
                set_disable_timing -from $pin -to Y [get_cells [$inst getName]]
            }
        }
    }
}

# Hold repair's options beyond the margin: where the level's setup asks
# for it, endpoints that meet the margin get no padding.
proc hold_repair_options {} {
    if {[info exists ::hold_repair_missed_only] && $::hold_repair_missed_only} {
        return $::hold_missed_only_options
    }
    return {}
}

# Setup repair. The layout tool's setup repair mends hold as it goes. A
# level whose hold is repaired on the extracted wires alone keeps it from
# that (setup_repair_mends_hold 0), since the placement's and the global
# routes' wires read the level's tree later than extraction does: every
# hold check is hidden for the call, and the constraints are read again
# after it, as behind the tree.
proc repair_setup {margin} {
    set hide_hold [expr {[info exists ::setup_repair_mends_hold] && !$::setup_repair_mends_hold}]
    if {$hide_hold} {
        set_clock_uncertainty -hold -1000 [all_clocks]
    }
    repair_timing -setup -setup_margin $margin
    if {$hide_hold} {
        unset_clock_uncertainty -hold [all_clocks]
        follow_clock_tree
    }
}

# A constraint whose object is not found is an error here, not a warning,
# because it would leave its paths unconstrained without notice.
proc read_constraints {file} {
    utl::teeStringBegin
    read_sdc $file
    set messages [utl::teeStringEnd]
    set missing [regexp -all -line {^\[WARNING STA-[0-9]+\].* not found} $messages]
    if {$missing > 0} {
        error "$file: $missing constraints match nothing"
    }
}

# ---------------------------------------------------------------------------
# Netlist queries
# ---------------------------------------------------------------------------

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc instances_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# Clock of each register, by the functional clocks named.
proc map_scan_domains {clock_names} {
    array unset ::scan_domain
    foreach clock_name $clock_names {
        foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
            set ::scan_domain([[sta::sta_to_db_inst $cell] getName]) $clock_name
        }
    }
}

# A flop whose D cone, within a few cells, holds a register of another clock
# domain is the first stage of a synchronizer. The cone is searched through
# every input, since a synchronizer may have a reset or enable gate at D.
proc first_stage {inst} {
    set clock  $::scan_domain([$inst getName])
    set nets   [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [set driver [net_driver $net]] eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            if {[[$source getMaster] isSequential]} {
                set name [$source getName]
                if {[info exists ::scan_domain($name)] && $::scan_domain($name) ne $clock} {
                    return 1
                }
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# check_setup returns 0 on an unconstrained endpoint, a missing clock, a loop
# or a bad generated clock.
proc check_constraints {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
        error "check_setup: constraints incomplete"
    }
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set sig [[$iterm getMTerm] getSigType]
            if {$sig ni {POWER GROUND}} {
                continue
            }
            if {[$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial]} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are not on a supply net"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# Center of each signal pin of a block that lies off the tracks of its own
# layer or of the layer above, across each one's direction.
proc pins_off_tracks {inst} {
    set tech [[ord::get_db] getTech]
    set off  {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set box    [$iterm getBBox]
        set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set mpin   [lindex [[$iterm getMTerm] getMPins] 0]
        set layer  [[lindex [$mpin getGeometry] 0] getTechLayer]
        foreach each [list $layer [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]] {
            set across [expr {[$each getDirection] eq "HORIZONTAL" ? 1 : 0}]
            if {([lindex $center $across] - [$each getWidth] / 2) % [$each getPitch] != 0} {
                lappend off [[$iterm getMTerm] getName]
                break
            }
        }
    }
    return $off
}

# Blocks (SRAMs and partitions) must lie in the core, apart from each other,
# in one of the given orientations and on the placement grid. A turned SRAM
# stands off the rows instead, where its pins meet the tracks that reach
# them.
proc check_blocks {orientations} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set site   [[lindex [$block getRows] 0] getSite]
    set boxes  {}
    set bad    0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name  [$inst getName]
        set box   [$inst getBBox]
        set x     [$box xMin]
        set y     [$box yMin]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "block $name is not fixed"
            incr bad
        }
        if {[$inst getOrient] ni $orientations} {
            puts "block $name stands [$inst getOrient]"
            incr bad
        }
        if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "block $name leaves the core"
            incr bad
        }
        if {[$inst getOrient] in {R0 MY MX R180}} {
            if {($x - [$core xMin]) % [$site getWidth] != 0 || ($y - [$core yMin]) % [$site getHeight] != 0} {
                puts "block $name is off the site grid"
                incr bad
            }
        } elseif {[llength [set off [pins_off_tracks $inst]]] > 0} {
            puts "block $name has [llength $off] pins off the tracks, such as [lindex $off 0]"
            incr bad
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "block $name overlaps $other"
                incr bad
            }
        }
        lappend boxes $name $box
    }
    if {$bad > 0} {
        error "$bad block placement faults"
    }
}
