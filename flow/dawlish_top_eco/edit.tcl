# ===========================================================================
# edit.tcl : changed cones built into release 1.1's routed top
# ===========================================================================

set timing_corners   {slow fast}
set clock_tree_built 1

source [file dirname [info script]]/../dawlish_top/setup.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/routing.tcl

open_stage start
set block [ord::get_db_block]
set db    [ord::get_db]

# Generated from the two synthesized netlists: eco_roots, eco_cells
source $::env(ECO_PATCH)

# ---------------------------------------------------------------------------
# Edit procedures
# ---------------------------------------------------------------------------

proc find_iterm {name} {
    set split [string last / $name]
    set inst  [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "no instance for $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        error "no pin $name"
    }
    return $iterm
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        incr ::nets_created
    }
    lappend ::touched_nets $name
    return $net
}

# A gate whose outputs reach no pin is removed, and its inputs' drivers are
# looked at in turn.
proc sweep {start} {
    set block [ord::get_db_block]
    set queue $start
    while {[llength $queue] > 0} {
        set inst  [$block findInst [lindex $queue 0]]
        set queue [lrange $queue 1 end]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    set used 1
                }
            }
        }
        if {$used} {
            continue
        }
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                lappend outputs $net
            } else {
                lappend ::touched_nets [$net getName]
                set driver [net_driver $net]
                if {$driver ne "NULL"} {
                    lappend queue [[$driver getInst] getName]
                }
            }
        }
        lappend ::cells_removed "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        foreach net $outputs {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
}

# A new cell starts at the center of the cells that drive its inputs and
# of those that its output drives, and the legalizer moves it to the
# nearest free sites. The other loads of a net that it reads would pull it
# away from its own path.
proc place_near_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lappend pins $other
                }
            }
        } elseif {[set driver [net_driver $net]] ne "NULL"} {
            lappend pins $driver
        }
    }
    set xs {}
    set ys {}
    foreach pin $pins {
        if {[[$pin getInst] getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$pin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $xs]
    $inst setOrient R0
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]
    $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Edit
# ---------------------------------------------------------------------------

set nets_created  0
set touched_nets  {}
set cells_removed {}
set cells_added   {}
set fill_before   [llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] FILLER_*]]

# Fill goes, so that the new cells find free sites, and is placed again by
# the final stage. Every cell that stands is locked while the new ones are
# legalized.
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

# Each replaced driver leaves its net before the new cone joins it.
set swept {}
foreach {kind place net_name} $eco_roots {
    if {$kind eq "driver"} {
        set iterm [find_iterm $place]
        lappend swept [[$iterm getInst] getName]
        $iterm disconnect
    }
}

set added {}
foreach {name master connections} $eco_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cell $name ($master) was not created"
    }
    foreach {pin net_name} $connections {
        [$inst findITerm $pin] connect [eco_net $net_name]
    }
    lappend added $inst
    lappend cells_added "$name $master"
}

foreach {kind place net_name} $eco_roots {
    if {$kind eq "pin"} {
        set iterm [find_iterm $place]
        set old   [$iterm getNet]
        lappend touched_nets [$old getName]
        $iterm disconnect
        $iterm connect [eco_net $net_name]
        set driver [net_driver $old]
        if {$driver ne "NULL"} {
            lappend swept [[$driver getInst] getName]
        }
    }
}

sweep $swept
foreach inst $added {
    place_near_pins $inst
}

# Every net whose pins changed is routed again.
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

detailed_placement
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
global_connect
global_route -end_incremental
route_details

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set stream [open $build_dir/edit.rpt w]
puts $stream "fill cells removed: $fill_before"
puts $stream "cells added: [llength $cells_added]"
foreach line $cells_added {
    puts $stream "  added $line"
}
puts $stream "cells removed: [llength $cells_removed]"
foreach line $cells_removed {
    puts $stream "  removed $line"
}
puts $stream "nets created: $nets_created, nets routed again: [llength [lsort -unique $touched_nets]]"
foreach name [lsort -unique $touched_nets] {
    puts $stream "  routed $name"
}
close $stream
puts "edit: [llength $cells_added] cells added, [llength $cells_removed] removed, [llength [lsort -unique $touched_nets]] nets routed again"

save_stage route
report_stage_figures route $tree_clocks $figure_nets
