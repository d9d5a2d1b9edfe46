# ===========================================================================
# check_floorplan.tcl : placed design held to floorplan and scan targets
# ===========================================================================

set level       $::env(LEVEL)
set flow_dir    [file normalize [file dirname [info script]]/../flow]
source $flow_dir/$level/setup.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl

set failures 0

proc verdict {name passed detail} {
    puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc note {text} {
    puts "     $text"
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc box_area {box} {
    return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

proc overlap_area {a b} {
    set dx [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set dy [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$dx <= 0 || $dy <= 0} {
        return 0.0
    }
    return [expr {[microns $dx] * [microns $dy]}]
}

# ---------------------------------------------------------------------------
# Targets of the specification
# ---------------------------------------------------------------------------

# Each level's starting utilization, routing layers and chains.
set targets(dawlish_channel) {
    utilization  0.58
    top_layer    M6
    chains       {core_clk core_clk fclk ring_clk}
    orientations {}
    regions      1
}
set targets(dawlish_top) {
    utilization  0.52
    top_layer    M7
    chains       {core_clk ring_clk}
    orientations {MY R0}
    regions      2
}
array set target $targets($level)

# Port sides by pattern, where the first pattern that matches a port binds.
set sides(dawlish_channel) {
    adc_* south  fclk* south
    core_* north  rx_* north  node_id* north  scan_* north  test_mode north
    ring_in_* west  ring_clk west  ring_rst_n west
    ring_out_* east
}
set sides(dawlish_top) {
    adc* south  fclk* south
    core_* north  scan_* north  test_mode north
    ring_* west  tx_in_* west
    tx_out_* east  eq_* east
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# CHECK_DATABASE names another database, such as a copy with a fault in it.
read_db [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : [stage_path place odb]}]
read_constraints $sdc_file

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set die    [$block getDieArea]

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

verdict settings.utilization [expr {abs($target_utilization - $target(utilization)) < 1e-6}] \
    "flow target $target_utilization, specification $target(utilization)"
verdict settings.top_layer [expr {$top_layer eq $target(top_layer) && [lindex [split $signal_layers -] end] eq $target(top_layer)}] \
    "flow $signal_layers, top layer $top_layer, specification $target(top_layer)"
verdict settings.chains [expr {[lmap chain $scan_chains {lindex $chain 0}] eq $target(chains)}] \
    "flow [lmap chain $scan_chains {lindex $chain 0}], specification $target(chains)"

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

set partition_master [expr {[info exists partition] ? $partition : ""}]
set core_area     [box_area $core]
set cell_area     0.0
set tap_area      0.0
set macro_area    0.0
set block_area    0.0
set cells         {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $partition_master} {
        set block_area [expr {$block_area + $area}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        # Fill and decap, which a routed database checked in place of a
        # placed one (a metal-only ECO's) keeps, take no placement room.
        continue
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}

# Blockages are counted once where they overlap each other or a block.
array set blocked {keepout 0.0 channel 0.0 corridor 0.0 margin 0.0}
set kinds {}
catch {set kinds [[odb::dbStringProperty_find $block floorplan_blockages] getValue]}
set block_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend block_boxes [$inst getBBox]
    }
}
set seen {}
set obstacles $block_boxes
foreach {kind box} $kinds {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    set rect [odb::Rect x $x1 $y1 $x2 $y2]
    set area [box_area $rect]
    foreach other [concat $seen $block_boxes] {
        set area [expr {$area - [overlap_area $rect $other]}]
    }
    set blocked($kind) [expr {$blocked($kind) + $area}]
    lappend seen $rect
    if {$kind ne "margin"} {
        lappend obstacles $rect
    }
}

set start_area [[odb::dbDoubleProperty_find $block synthesized_cell_area] getValue]
note [format "core                 %10.1f um2" $core_area]
if {$level eq "dawlish_top"} {
    set placeable [expr {$core_area - $block_area - $blocked(channel) - $blocked(corridor) - $blocked(margin)}]
    note [format "partitions           %10.1f um2" $block_area]
    note [format "channels             %10.1f um2" $blocked(channel)]
    note [format "routing corridor     %10.1f um2" $blocked(corridor)]
    note [format "margins              %10.1f um2" $blocked(margin)]
    note [format "placeable            %10.1f um2, of which %.1f um2 keep-outs" $placeable $blocked(keepout)]
    note [format "SRAMs                %10.1f um2" $macro_area]
    note [format "synthesized cells    %10.1f um2" $start_area]
    note [format "placed cells         %10.1f um2" $cell_area]
    note [format "taps                 %10.1f um2" $tap_area]
    set start_utilization [expr {($start_area + $macro_area) / $placeable}]
    set utilization [expr {($cell_area + $tap_area + $macro_area) / $placeable}]
} else {
    note [format "synthesized cells    %10.1f um2" $start_area]
    note [format "placed cells         %10.1f um2" $cell_area]
    note [format "taps                 %10.1f um2" $tap_area]
    set start_utilization [expr {$start_area / $core_area}]
    set utilization [expr {($cell_area + $tap_area) / $core_area}]
}
# The corridor spans the core and is as high as the strip's east-west nets
# need, rounded up to a row, plus what the east edge's pins add.
if {$level eq "dawlish_top"} {
    lassign [[odb::dbStringProperty_find $block corridor_derivation] getValue] nets strip_tracks tracks_per_um extra
    set needed  [expr {($nets - $strip_tracks) / $tracks_per_um + $extra}]
    set height  0.0
    set spans   1
    foreach {kind box} $kinds {
        if {$kind eq "corridor"} {
            lassign $box x1 y1 x2 y2
            set height [expr {$height + $y2 - $y1}]
            set spans  [expr {$spans && $x1 <= [microns [$core xMin]] && $x2 >= [microns [$core xMax]]}]
        }
    }
    set row [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    verdict corridor.height [expr {$spans && $height >= $needed && $height < $needed + $row}] \
        [format "%.2f um across the core, %.2f um needed by %d nets with %d over the strip and %.2f um for pins" $height $needed $nets $strip_tracks $extra]
}

verdict utilization.start [expr {abs($start_utilization - $target(utilization)) <= 0.02}] \
    [format "%.1f %% at the floorplan, specification %.0f %%" [expr {100 * $start_utilization}] [expr {100 * $target(utilization)}]]
verdict utilization.placed [expr {$utilization <= 0.80}] \
    [format "%.1f %% after placement, at most 80 %%" [expr {100 * $utilization}]]

# ---------------------------------------------------------------------------
# Channels between partitions
# ---------------------------------------------------------------------------

# The partitions stand in one row, so each channel is the gap between two
# neighbours' outlines.
if {$level eq "dawlish_top"} {
    set partition_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition_master} {
            set box [$inst getBBox]
            lappend partition_boxes [list [$box xMin] [$box xMax]]
        }
    }
    set partition_boxes [lsort -integer -index 0 $partition_boxes]
    set widest 0.0
    for {set index 1} {$index < [llength $partition_boxes]} {incr index} {
        set gap [microns [expr {[lindex $partition_boxes $index 0] - [lindex $partition_boxes [expr {$index - 1}] 1]}]]
        set widest [expr {max($widest, $gap)}]
    }
    verdict channels.width [expr {[llength $partition_boxes] == 4 && $widest <= 12.0}] \
        [format "%d partitions, widest channel %.3f um, at most 12 um" [llength $partition_boxes] $widest]
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# No cell may stand on a block, in a channel, in the corridor or in a
# block's keep-out, and every region's cells must lie inside it.
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach obstacle $obstacles {
        if {[overlap_area $box $obstacle] > 0} {
            incr intruders
            if {$intruders <= 5} {
                note "[$inst getName] stands in a keep-out"
            }
            break
        }
    }
}
verdict keepouts.cells [expr {$intruders == 0}] "$intruders cells in [llength $obstacles] blocks and blockages"

set regions 0
set strays  0
foreach region [$block getRegions] {
    incr regions
    set area [lindex [$region getBoundaries] 0]
    foreach inst [$region getRegionInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < [$area xMin] || [$box yMin] < [$area yMin] || [$box xMax] > [$area xMax] || [$box yMax] > [$area yMax]} {
            incr strays
        }
    }
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            set box [$inst getBBox]
            if {[$box xMin] < [$area xMin] || [$box yMin] < [$area yMin] || [$box xMax] > [$area xMax] || [$box yMax] > [$area yMax]} {
                incr strays
            }
        }
        note "region [$region getName]: [llength [$group getInsts]] port registers"
    }
}
verdict keepouts.regions [expr {$regions == $target(regions) && $strays == 0}] "$regions regions, $strays cells outside their region"

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------

proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    set distances [list \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}] \
        west  [expr {[$box xMin] - [$die xMin]}] \
        east  [expr {[$die xMax] - [$box xMax]}]]
    set side  south
    set least [lindex $distances 1]
    foreach {name distance} $distances {
        if {$distance < $least} {
            set side  $name
            set least $distance
        }
    }
    return $side
}

set wrong 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set expected ""
    foreach {pattern side} $sides($level) {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set actual [pin_side $bterm]
    if {$expected ne $actual} {
        incr wrong
        if {$wrong <= 5} {
            note "$name on the $actual edge, wanted [expr {$expected eq "" ? "a listed edge" : $expected}]"
        }
    }
}
verdict pins.sides [expr {$wrong == 0}] "$wrong of $signal_pins signal pins off their edge"

set supply_layers {}
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict pins.supplies [expr {$supply_layers eq [list $target(top_layer)]}] "supply pins on {$supply_layers}"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The SRAMs stand upright, and each pair over its partition faces its
# realigner column: MY to the west, R0 to the east.
set macros 0
set bad_macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $partition_master} {
        continue
    }
    incr macros
    if {[$inst getOrient] ni $target(orientations)} {
        incr bad_macros
        note "[$inst getName] stands [$inst getOrient]"
    }
}
if {$level eq "dawlish_top"} {
    foreach name [instances_of $partition] {
        set span [[$block findInst $name] getBBox]
        set pair {}
        foreach sram_name [instances_of $sram] {
            set inst   [$block findInst $sram_name]
            set box    [$inst getBBox]
            set middle [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$middle >= [$span xMin] && $middle <= [$span xMax] && [$box yMin] >= [$span yMax]} {
                lappend pair [list [$box xMin] [$inst getOrient]]
            }
        }
        set orients [lmap entry [lsort -integer -index 0 $pair] {lindex $entry 1}]
        if {$orients ne $target(orientations)} {
            incr bad_macros
            note "SRAMs above $name stand {$orients}, wanted {$target(orientations)}"
        }
    }
}
verdict macros.orientation [expr {$bad_macros == 0}] "$macros macros, $bad_macros faults"

# Over a turned SRAM the core's M5 straps must stop at the SRAM grid's
# halo, so that they leave the M5 tracks over the pin edge to the pins.
set turned [lmap orientation $target(orientations) {expr {$orientation ni {R0 MY} ? $orientation : [continue]}}]
if {$level eq "dawlish_top" && [llength $turned] > 0} {
    set crossings 0
    set halo      [ord::microns_to_dbu $block_halo]
    set north     [ord::microns_to_dbu [expr {[info exists sram_north_halo] ? $sram_north_halo : $block_halo}]]
    foreach sram_name [instances_of $sram] {
        set box [[$block findInst $sram_name] getBBox]
        set x1 [expr {[$box xMin] - $halo}]
        set y1 [expr {[$box yMin] - $halo}]
        set x2 [expr {[$box xMax] + $halo}]
        set y2 [expr {[$box yMax] + $north}]
        foreach net {VDD VSS} {
            foreach swire [[$block findNet $net] getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
                        continue
                    }
                    if {[$wire xMin] < $x2 && [$wire xMax] > $x1 && [$wire yMin] < $y2 && [$wire yMax] > $y1} {
                        incr crossings
                    }
                }
            }
        }
    }
    verdict macros.strap_cut [expr {$crossings == 0}] "$crossings M5 supply shapes over an SRAM or its halo"
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

map_scan_domains [lsort -unique $target(chains)]

# Loads of a net, seen through buffers and inverters. Setup repair on a
# routed top can string a functional output that also feeds the next scan
# input through nine of them, so the search goes 64 deep.
proc loads_through_buffers {net} {
    set loads {}
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    lappend next [output_net $inst]
                } else {
                    lappend loads $iterm
                }
            }
            foreach bterm [$net getBTerms] {
                lappend loads $bterm
            }
        }
        set nets $next
    }
    return $loads
}

set chained 0
set chain_count 0
foreach chain $scan_chains {
    lassign $chain clock_name bit
    set net     [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set members {}
    set ends    ""
    while {1} {
        set next ""
        foreach load [loads_through_buffers $net] {
            if {[$load getTypeName] eq "dbBTerm"} {
                if {[string match scan_out* [$load getName]]} {
                    set ends [$load getName]
                }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                set next [$load getInst]
            }
        }
        if {$next eq "" || [llength $members] > 100000} {
            break
        }
        lappend members $next
        set net [[$next findITerm QN] getNet]
    }
    set clocks {}
    foreach inst $members {
        set name [$inst getName]
        lappend clocks [expr {[info exists scan_domain($name)] ? $scan_domain($name) : "none"}]
    }
    set clocks [lsort -unique $clocks]
    set async 0
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {RESETN SETN}} {
                incr async
            }
        }
    }
    set last_first_stage [expr {[llength $members] > 0 && [first_stage [lindex $members end]]}]
    set passed [expr {[llength $members] > 0 && $ends eq "scan_out\[$bit\]" && $clocks eq [list $clock_name]
        && !$last_first_stage && $async == 0}]
    verdict chain.$bit $passed [format "%d flops on {%s}, from scan_in\[%d\] to %s, last %s%s" \
        [llength $members] $clocks $bit [expr {$ends eq "" ? "nothing" : $ends}] \
        [expr {[llength $members] ? [[lindex $members end] getName] : "-"}] \
        [expr {$last_first_stage ? " (a synchronizer's first stage)" : ""}]]
    incr chained [llength $members]
    incr chain_count
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set reset_flops 0
foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"} {
        incr reset_flops
    }
}
verdict chains.count [expr {$chain_count == [llength $target(chains)] && $chained == $scan_flops}] \
    "$chain_count chains hold $chained of $scan_flops scan flops; $reset_flops reset synchronizer flops left off"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set tech       [[ord::get_db] getTech]
set top_level  [[$tech findLayer $target(top_layer)] getRoutingLevel]
set max_level  [$block getMaxRoutingLayer]
set high       {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [[$box getTechLayer] getName]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [[$box getTechLayer] getName]
            }
        }
    }
}
set high [lsort -unique $high]
verdict layers [expr {$max_level <= $top_level && [llength $high] == 0}] \
    "routing up to [[$tech findRoutingLayer $max_level] getName], shapes above $target(top_layer): {$high}"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$failures > 0} {
    puts "FAIL $failures checks of the $level floorplan"
    exit 1
}
puts "PASS every check of the $level floorplan"
