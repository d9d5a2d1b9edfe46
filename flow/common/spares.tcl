# ===========================================================================
# spares.tcl : spare cell clusters, tied and fixed in place
# ===========================================================================

set block       [ord::get_db_block]
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc own_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] eq "CORE"
                  && ![regexp {^(TAP|FILL|DECAP)} [$master getName]]}]
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# Hard blockages, blocks with their halo, fixed cells such as taps, and the
# port registers' regions, which are full and hold the pin paths.
set halo [ord::microns_to_dbu $block_halo]
set keepouts {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend regions [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# ---------------------------------------------------------------------------
# Free row spans
# ---------------------------------------------------------------------------

# Each row keeps its taken spans, so that every spare lands on free sites.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set taken {}
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        if {$y1 < [$box yMax] && [$box yMin] < $y2 && $x1 < [$box xMax] && [$box xMin] < $x2} {
            lappend taken [list $x1 $x2]
        }
    }
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$row getOrient] $taken]
}

# Cells that the first placement left in a keep-out are counted where
# legalization takes them, not here.
proc inside_keepout {x y} {
    foreach keepout $::keepouts {
        lassign $keepout x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

# The free place nearest to (x, y) for a cell of the given width, as a row
# index and the cell's lower left x.
proc nearest_site {x y width reach} {
    global rows site_width row_height regions
    set best {}
    set best_cost {}
    set index -1
    foreach entry $rows {
        incr index
        lassign $entry row x_low y_low x_high orient taken
        set dy [expr {$y_low + $row_height / 2 - $y}]
        if {abs($dy) > $reach} {
            continue
        }
        foreach region $regions {
            lassign $region - x1 y1 x2 y2
            if {$y1 < $y_low + $row_height && $y_low < $y2} {
                lappend taken [list $x1 $x2]
            }
        }
        set merged {}
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span span_low span_high
            if {[llength $merged] > 0 && $span_low <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max([lindex $merged end 1], $span_high)}]
            } else {
                lappend merged $span
            }
        }
        set edges [list $x_low]
        foreach span $merged {
            lappend edges {*}$span
        }
        lappend edges $x_high
        foreach {gap_low gap_high} $edges {
            set gap_low  [expr {max($gap_low, $x_low)}]
            set gap_high [expr {min($gap_high, $x_high)}]
            if {$gap_high - $gap_low < $width} {
                continue
            }
            set want [expr {$x - $width / 2}]
            set left [expr {$x_low + int(ceil(double($gap_low - $x_low) / $site_width)) * $site_width}]
            set last [expr {$x_low + int(floor(double($gap_high - $width - $x_low) / $site_width)) * $site_width}]
            if {$last < $left} {
                continue
            }
            set cell_x [expr {$x_low + round(double($want - $x_low) / $site_width) * $site_width}]
            set cell_x [expr {min(max($cell_x, $left), $last)}]
            set dx   [expr {$cell_x + $width / 2 - $x}]
            set cost [expr {double($dx) * $dx + double($dy) * $dy}]
            if {$cost > double($reach) * $reach} {
                continue
            }
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set best [list $index $cell_x]
            }
        }
    }
    if {$best eq ""} {
        error "no free site within [ord::dbu_to_microns $reach] um of ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    return $best
}

proc take_site {index x width} {
    global rows
    set entry [lindex $rows $index]
    set taken [lindex $entry 5]
    lappend taken [list $x [expr {$x + $width}]]
    lset rows $index 5 $taken
}

# ---------------------------------------------------------------------------
# Nets the flops share
# ---------------------------------------------------------------------------

# The spare flops hang on the net that clocks most of the core_clk
# registers, so that the tree builder takes them as ordinary sinks.
array unset clock_loads
foreach cell [all_registers -clock [get_clocks core_clk] -cells] {
    set iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        incr clock_loads([[$iterm getNet] getName])
    }
}
set spare_clock_net [$block findNet [lindex [lsort -stride 2 -integer -decreasing -index 1 [array get clock_loads]] 0]]
set spare_enable_net [[$block findBTerm scan_en] getNet]
puts "spare flops clocked from [$spare_clock_net getName] ($clock_loads([$spare_clock_net getName]) registers)"

# ---------------------------------------------------------------------------
# Cluster mix
# ---------------------------------------------------------------------------

# Largest cells first, so that the flops sit nearest the cluster's site.
set mix {}
foreach {type master_name count} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare master $master_name not in the libraries"
    }
    lappend mix [list [$master getWidth] $type $master $count]
}
set mix        [lsort -integer -decreasing -index 0 $mix]
set tie_master [[ord::get_db] findMaster $spare_tie]
set search     [ord::microns_to_dbu $spare_search]

proc place_fixed {inst x y} {
    lassign [nearest_site $x $y [[$inst getMaster] getWidth] $::search] index cell_x
    set entry [lindex $::rows $index]
    $inst setOrient [lindex $entry 4]
    $inst setLocation $cell_x [lindex $entry 2]
    $inst setPlacementStatus FIRM
    take_site $index $cell_x [[$inst getMaster] getWidth]
}

# A cluster's spares and tie cells at the free sites nearest (x, y).
# Returns the centre of its cells.
set spare_names {}
set tie_names   {}
set tie_nets    {}
proc build_cluster {name x y anchored} {
    global block mix tie_master spare_tie_loads spare_clock_net spare_enable_net
    set inputs {}
    set cells  {}
    foreach entry $mix {
        lassign $entry width type master count
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master spare_${name}_${type}_$k]
            place_fixed $inst $x $y
            lappend ::spare_names [$inst getName]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                set term [[$iterm getMTerm] getName]
                set kind [[$iterm getMTerm] getSigType]
                if {$kind eq "CLOCK"} {
                    $iterm connect $spare_clock_net
                } elseif {$kind ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
                    continue
                } elseif {$term eq "SE"} {
                    $iterm connect $spare_enable_net
                } elseif {$term ne "SI"} {
                    lappend inputs $iterm
                }
            }
        }
    }

    # Tie cells, each driving at most spare_tie_loads inputs
    set ties [expr {([llength $inputs] + $spare_tie_loads - 1) / $spare_tie_loads}]
    for {set t 0} {$t < $ties} {incr t} {
        set tie [odb::dbInst_create $block $tie_master tie_${name}_$t]
        set net [odb::dbNet_create $block tie_${name}_${t}_net]
        place_fixed $tie $x $y
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        foreach iterm [lrange $inputs [expr {$t * $spare_tie_loads}] [expr {($t + 1) * $spare_tie_loads - 1}]] {
            $iterm connect $net
        }
        lappend ::tie_names [$tie getName]
        lappend ::tie_nets  [$net getName]
        lappend cells $tie
    }

    set sum_x 0
    set sum_y 0
    foreach inst $cells {
        lassign [center_of $inst] cell_x cell_y
        incr sum_x $cell_x
        incr sum_y $cell_y
    }
    set center [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
    puts [format "spare cluster %-6s at (%.2f, %.2f) um, %d anchor instances, %d inputs on %d tie cells" \
        $name {*}[lmap value $center {ord::dbu_to_microns $value}] $anchored [llength $inputs] $ties]
    return $center
}

# ---------------------------------------------------------------------------
# Anchored clusters
# ---------------------------------------------------------------------------

# Each stands at the centroid of the instances that its pattern names; the
# letters run on within each region.
array unset letters
proc next_name {region} {
    global letters
    if {![info exists letters($region)]} {
        set letters($region) 0
    }
    set name $region[format %c [expr {97 + $letters($region)}]]
    incr letters($region)
    return $name
}

set centers {}
foreach {region count pattern} $spare_clusters {
    set sum_x 0
    set sum_y 0
    set found 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [plain_name $inst]]} {
            lassign [center_of $inst] x y
            incr sum_x $x
            incr sum_y $y
            incr found
        }
    }
    if {$found == 0} {
        error "spare cluster $region: no instance matches $pattern"
    }
    for {set n 0} {$n < $count} {incr n} {
        lappend centers [build_cluster [next_name $region] [expr {$sum_x / $found}] [expr {$sum_y / $found}] $found]
    }
}

# ---------------------------------------------------------------------------
# Clusters for reach
# ---------------------------------------------------------------------------

# Further clusters go to the own cell farthest from every cluster until
# each own cell of the strip has one within spare_reach. The strip runs
# from the SRAMs' halo to the first hard blockage over them, between the
# port registers' regions; the pin bands and the port ends hold port
# registers and buffers alone. Each cluster takes its region's name from
# that cell's unit.
set strip_low  [[$block getCoreArea] yMax]
set sram_high  0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        set strip_low [expr {min($strip_low, [[$inst getBBox] yMin] - $halo)}]
        set sram_high [expr {max($sram_high, [[$inst getBBox] yMax])}]
    }
}
set strip_high [[$block getCoreArea] yMax]
set strip_west [[$block getCoreArea] xMax]
set strip_east [[$block getCoreArea] xMin]
foreach entry $regions {
    lassign $entry - x1 y1 x2 y2
    if {$x2 < ([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2} {
        set strip_west [expr {min($strip_west, $x2)}]
    } else {
        set strip_east [expr {max($strip_east, $x1)}]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [[$blockage getBBox] yMin] >= $sram_high} {
        set strip_high [expr {min($strip_high, [[$blockage getBBox] yMin])}]
    }
}
set own        {}
set port_cells {}
foreach inst [$block getInsts] {
    if {[own_logic $inst] && ![string match spare_* [$inst getName]] && ![string match tie_* [$inst getName]]} {
        lassign [center_of $inst] x y
        if {$y < $strip_low || $y > $strip_high} {
            continue
        }
        if {$x <= $strip_west || $x >= $strip_east} {
            lappend port_cells [list $x $y [plain_name $inst]]
        } elseif {![inside_keepout $x $y]} {
            lappend own [list $x $y [plain_name $inst]]
        }
    }
}

proc farthest_cell {{cells own}} {
    set farthest {}
    set farthest_distance -1
    foreach cell [set ::$cells] {
        lassign $cell x y name
        set nearest {}
        foreach center $::centers {
            set distance [expr {hypot([lindex $center 0] - $x, [lindex $center 1] - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest_distance} {
            set farthest_distance $nearest
            set farthest $cell
        }
    }
    return [list $farthest $farthest_distance]
}

set reach [ord::microns_to_dbu $spare_reach]
while {1} {
    lassign [farthest_cell] farthest distance
    if {$distance <= $reach} {
        break
    }
    if {[llength $centers] >= $spare_most_clusters} {
        error "spare clusters: [llength $centers] leave [lindex $farthest 2] [ord::dbu_to_microns [expr {round($distance)}]] um from the nearest"
    }
    lassign $farthest x y name
    puts [format "farthest own cell %s, %.2f um from a cluster" $name [ord::dbu_to_microns [expr {round($distance)}]]]
    switch -regexp -- $name {
        {^u_output_buffer\.}               {set region out}
        {^u_(top_registers|ring_node)\.}   {set region regs}
        default                            {set region pass}
    }
    lappend centers [build_cluster [next_name $region] $x $y 0]
}
puts [format "strip %.2f to %.2f um: %d own cells, each within %.2f um of a cluster's centre; %d at the port ends, within %.2f um" \
    [ord::dbu_to_microns $strip_low] [ord::dbu_to_microns $strip_high] [llength $own] \
    [ord::dbu_to_microns [expr {round([lindex [farthest_cell] 1])}]] [llength $port_cells] \
    [ord::dbu_to_microns [expr {round([lindex [farthest_cell port_cells] 1])}]]]
global_connect

# ---------------------------------------------------------------------------
# Protection
# ---------------------------------------------------------------------------

# Spare flops stay free of dont_touch until the clock tree has taken them,
# since the tree builder stops on a dont_touch sink; the clock stage sets
# it behind the tree.
set combinational {}
foreach name $spare_names {
    if {![string match *_flop_* $name]} {
        lappend combinational $name
    }
}
set_dont_touch [get_cells [concat $combinational $tie_names]]
set_dont_touch [get_nets $tie_nets]
puts "spares: [llength $spare_names] cells in [llength $centers] clusters, [llength $tie_names] tie cells"
