# ===========================================================================
# spare_report.tcl : spare cells of a routed top against its placement
# ===========================================================================

set_thread_count $::env(THREADS)

set failures 0
proc fail {text} {
    puts "FAIL spares.$text"
    incr ::failures
}

foreach lef $::env(SPARE_LEFS) {
    read_lef $lef
}
foreach liberty [concat $::env(CORNER_LIBERTY) $::env(MACRO_LIBERTY)] {
    read_liberty $liberty
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ---------------------------------------------------------------------------
# Spares at placement
# ---------------------------------------------------------------------------

# Every spare's master, place and orientation as the placement wrote them
set stream [open $::env(SPARE_PLACE_DEF)]
array unset placed
set dbu_scale 1.0
while {[gets $stream line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line - units]} {
        set dbu_scale [expr {[$block getDbUnitsPerMicron] / double($units)}]
    }
    if {[regexp {^\s*-\s+(spare_\S+)\s+(\S+)\s+\+\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line - name master status x y orient]} {
        set placed($name) [list $master $status [expr {round($x * $dbu_scale)}] [expr {round($y * $dbu_scale)}] $orient]
    }
}
close $stream
if {[array size placed] == 0} {
    fail "placement no spare in $::env(SPARE_PLACE_DEF)"
}

# ---------------------------------------------------------------------------
# Spares in the final layout
# ---------------------------------------------------------------------------

set spare_pattern {^spare_([a-z]+[0-9]*[a-z])_([a-z0-9]+)_([0-9]+)$}
set types {flop nand2 nor2 inv aoi22 oai22 xor2 buf}
set spares {}
array unset by_type
array unset by_cluster
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp $spare_pattern $name - cluster type index] || $type ni $types} {
        fail "name $name does not read as spare_<cluster>_<type>_<k>"
        continue
    }
    lappend spares $inst
    lappend by_type($type) $inst
    incr by_cluster($cluster,$type)
    lappend clusters($cluster) $inst
}

# Master, place, orientation and status
set def_orients {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90}
set held 0
foreach name [lsort [array names placed]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "removed $name is in the placement but not in the final layout"
        continue
    }
    lassign $placed($name) master status x y orient
    lassign [$inst getLocation] final_x final_y
    set now [list [[$inst getMaster] getName] $final_x $final_y [$inst getOrient]]
    set was [list $master $x $y [dict get $def_orients $orient]]
    if {[lindex $now 0] ne $master} {
        fail "resized $name was $master, is [lindex $now 0]"
    } elseif {$final_x != $x || $final_y != $y} {
        fail [format "moved %s was at (%.3f, %.3f), is at (%.3f, %.3f) um" $name [microns $x] [microns $y] [microns $final_x] [microns $final_y]]
    } elseif {[lindex $now 3] ne [lindex $was 3]} {
        fail "turned $name was $orient, is [lindex $now 3]"
    } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "unfixed $name is [$inst getPlacementStatus]"
    } else {
        incr held
    }
}
foreach inst $spares {
    if {![info exists placed([$inst getName])]} {
        fail "added [$inst getName] is not in the placement"
    }
}

# Inputs on tie cells, flops on the clock, enable and chain, outputs open
set tied 0
foreach inst $spares {
    set name [$inst getName]
    set flop [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
        set term [[$iterm getMTerm] getName]
        set kind [[$iterm getMTerm] getSigType]
        if {$kind in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net eq "NULL"} {
                continue
            }
            set others [expr {[llength [$net getITerms]] - 1}]
            set chain 1
            foreach load [$net getITerms] {
                if {$load ne $iterm && !($flop && [[$load getMTerm] getName] eq "SI") &&
                    ![string match BUF* [[[$load getInst] getMaster] getName]]} {
                    set chain 0
                }
            }
            if {$others > 0 && !($flop && $chain)} {
                fail "output $name/$term drives [$net getName]"
            }
            continue
        }
        if {$net eq "NULL"} {
            fail "open $name/$term is not connected"
            continue
        }
        if {$flop && $term in {CLK SE SI}} {
            continue
        }
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[[$other getInst] getMaster] getName]
            }
        }
        if {![string match TIE* $driver]} {
            fail "untied $name/$term is on [$net getName], driven by [expr {$driver eq "" ? "nothing" : $driver}]"
        } else {
            incr tied
        }
    }
}

# ---------------------------------------------------------------------------
# Count, mix and area
# ---------------------------------------------------------------------------

set own 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAP|FILL|DECAP)} [$master getName]]} {
        incr own
    }
}
set area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "spares %d in %d clusters, %d held as placed, %d inputs tied; %.2f %% of the top's %d cells; area %.2f um2" \
    [llength $spares] [array size clusters] $held $tied [expr {100.0 * [llength $spares] / $own}] $own $area]
puts "mix     [join [lmap type $types {format "%s %d" $type [llength [expr {[info exists by_type($type)] ? $by_type($type) : {}}]]}] {, }]"
puts [format "%-8s %s   centre (um)" cluster [join [lmap type $types {format %6s $type}] ""]]
foreach cluster [lsort -dictionary [array names clusters]] {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $clusters($cluster) {
        lassign [center_of $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $clusters($cluster)]
    puts [format "%-8s %s   %6.1f %6.1f" $cluster [join [lmap type $types {format %6d [expr {[info exists by_cluster($cluster,$type)] ? $by_cluster($cluster,$type) : 0}]}] ""] \
        [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
}

# ---------------------------------------------------------------------------
# Leakage and clock power at TT
# ---------------------------------------------------------------------------

# The spare flops' clock power is their internal power with the clock at
# its period and every data pin held, plus their clock pins' capacitance
# switched at the clock's rate at the corner's nominal voltage. The tree
# buffers that they add are not counted.
set voltage {}
foreach liberty $::env(CORNER_LIBERTY) {
    set text [read [set handle [open $liberty]]]
    close $handle
    if {[regexp {nom_voltage\s*:\s*([0-9.]+)} $text - voltage]} {
        break
    }
}
if {$voltage eq ""} {
    fail "power no nominal voltage in the corner's Liberty"
    set voltage 0.0
}
create_clock -name core_clk -period $::env(SPARE_PERIOD_PS) [get_ports core_clk]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set flops [get_cells -quiet spare_*_flop_*]
if {[llength $flops] > 0} {
    set_power_activity -pins [get_pins -of_objects $flops -filter "direction == input && name != CLK"] -activity 0
}
set leakage  0.0
set internal 0.0
set rows 0
with_output_to_variable text {report_power -instances [get_cells spare_*] -digits 9}
foreach line [split $text \n] {
    if {[regexp {^\s*([-+0-9.e]+)\s+([-+0-9.e]+)\s+([-+0-9.e]+)\s+([-+0-9.e]+)\s+(spare_\S+)} $line - cell_internal switching cell_leakage total name]} {
        set leakage [expr {$leakage + $cell_leakage}]
        if {[string match *_flop_* $name]} {
            set internal [expr {$internal + $cell_internal}]
        }
        incr rows
    }
}
if {$rows != [llength $spares]} {
    fail "power $rows of [llength $spares] spares in the power report"
}
set clock_pin_power 0.0
foreach flop $flops {
    set master      [[[sta::sta_to_db_inst $flop] getMaster] getName]
    set capacitance [get_property [lindex [get_lib_pins */$master/CLK] 0] capacitance]
    set clock_pin_power [expr {$clock_pin_power + $capacitance * 1e-15 * $voltage * $voltage * 1e12 / $::env(SPARE_PERIOD_PS)}]
}
puts [format "power   leakage %.3f uW at TT; clock %.3f uW at TT (flops' internal %.3f uW, clock pins %.3f uW at %s V)" \
    [expr {$leakage * 1e6}] [expr {($internal + $clock_pin_power) * 1e6}] [expr {$internal * 1e6}] [expr {$clock_pin_power * 1e6}] $voltage]

# ---------------------------------------------------------------------------
# Distance to the nearest spare of each type
# ---------------------------------------------------------------------------

# Over every own cell, and over those of the strip: from the partitions'
# north edge to the first hard blockage over the SRAMs, between the port
# registers' regions.
set regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend regions [list [$box xMin] [$box xMax]]
    }
}
set core       [$block getCoreArea]
set middle     [expr {([$core xMin] + [$core xMax]) / 2}]
set strip_west [$core xMin]
set strip_east [$core xMax]
foreach region $regions {
    lassign $region x1 x2
    if {$x2 < $middle} {
        set strip_west [expr {max($strip_west, $x2)}]
    } else {
        set strip_east [expr {min($strip_east, $x1)}]
    }
}
set strip_low  {}
set sram_high  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::env(SPARE_PARTITION)} {
        set strip_low [expr {$strip_low eq "" ? [[$inst getBBox] yMax] : max($strip_low, [[$inst getBBox] yMax])}]
    } elseif {$master eq $::env(SPARE_SRAM)} {
        set sram_high [expr {$sram_high eq "" ? [[$inst getBBox] yMax] : max($sram_high, [[$inst getBBox] yMax])}]
    }
}
set strip_high [$core yMax]
foreach blockage [$block getBlockages] {
    if {$sram_high ne "" && ![$blockage isSoft] && [[$blockage getBBox] yMin] >= $sram_high} {
        set strip_high [expr {min($strip_high, [[$blockage getBBox] yMin])}]
    }
}
if {$strip_low eq "" || $sram_high eq ""} {
    fail "strip no $::env(SPARE_PARTITION) or $::env(SPARE_SRAM) in the layout"
    set strip_low 0
}

foreach type $types {
    set worst($type,all)   {0 none}
    set worst($type,strip) {0 none}
}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master isBlock] || [regexp {^(TAP|FILL|DECAP)} [$master getName]] || [string match spare_* $name] || [string match tie_*_* $name]} {
        continue
    }
    incr cells
    lassign [center_of $inst] x y
    set in_strip [expr {$x > $strip_west && $x < $strip_east && $y >= $strip_low && $y <= $strip_high}]
    foreach type $types {
        if {![info exists by_type($type)]} {
            continue
        }
        set nearest {}
        foreach spare $by_type($type) {
            lassign [center_of $spare] spare_x spare_y
            set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        foreach scope [expr {$in_strip ? {all strip} : {all}}] {
            if {$nearest > [lindex $worst($type,$scope) 0]} {
                set worst($type,$scope) [list $nearest $name]
            }
        }
    }
}
foreach type $types {
    if {![info exists by_type($type)]} {
        fail "reach no spare $type in the layout"
        continue
    }
    puts [format "reach   %-6s strip %6.2f um (%s), every own cell %6.2f um (%s)" $type \
        [microns [lindex $worst($type,strip) 0]] [lindex $worst($type,strip) 1] \
        [microns [lindex $worst($type,all) 0]] [lindex $worst($type,all) 1]]
}

# ---------------------------------------------------------------------------
# Spares within reach of the planned change
# ---------------------------------------------------------------------------

# Each realigner column's own clusters near its channel's start_pending and
# age registers, where the column's term is built, and the top registers'
# clusters near those registers. NOR2 counts AOI22 with paired inputs and
# NAND2 counts the OAI22 beyond the two that the column needs as such.
proc spares_near {x y cluster_pattern} {
    global spares
    set counts [dict create flop 0 nand2 0 nor2 0 inv 0 aoi22 0 oai22 0 xor2 0 buf 0]
    foreach inst $spares {
        regexp $::spare_pattern [$inst getName] - cluster type
        if {![regexp $cluster_pattern $cluster]} {
            continue
        }
        lassign [center_of $inst] spare_x spare_y
        if {hypot($spare_x - $x, $spare_y - $y) <= $::near} {
            dict incr counts $type
        }
    }
    return $counts
}

proc centroid_of {pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            lassign [center_of $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr found
        }
    }
    if {$found == 0} {
        return {}
    }
    return [list [expr {$sum_x / $found}] [expr {$sum_y / $found}]]
}

set near [expr {$::env(SPARE_NEAR) * [$block getDbUnitsPerMicron]}]
for {set c 0} {$c < 4} {incr c} {
    set center [centroid_of "^u_block_realigner\\.channel\\\[$c\\\]\\.(start_pending|age)"]
    if {$center eq ""} {
        fail "column$c no start_pending or age register of channel $c"
        continue
    }
    set counts [spares_near {*}$center "^col$c"]
    set nor2  [expr {[dict get $counts nor2] + [dict get $counts aoi22]}]
    set oai22 [dict get $counts oai22]
    set nand2 [expr {[dict get $counts nand2] + max(0, $oai22 - 2)}]
    set line [format "flop %d, nor2 %d, nand2 %d, oai22 %d, inv %d, buf %d within %s um of (%.1f, %.1f)" \
        [dict get $counts flop] $nor2 $nand2 $oai22 [dict get $counts inv] [dict get $counts buf] $::env(SPARE_NEAR) \
        [microns [lindex $center 0]] [microns [lindex $center 1]]]
    if {[dict get $counts flop] >= 1 && $nor2 >= 5 && $nand2 >= 3 && $oai22 >= 2 && [dict get $counts inv] >= 1 && [dict get $counts buf] >= 2} {
        puts "PASS spares.column$c $line"
    } else {
        fail "column$c $line, against flop 1, nor2 5, nand2 3, oai22 2, inv 1, buf 2"
    }

    # The lock and start registers' distance to the column's nearest flop
    foreach register {rx_locked_q rx_valid_q rx_start_q} {
        set place [centroid_of "^u_block_realigner\\.$register\\\[$c\\\]"]
        if {$place eq ""} {
            fail "column$c no $register\[$c\]"
            continue
        }
        set nearest {}
        foreach inst $by_type(flop) {
            if {[string match spare_col${c}* [$inst getName]]} {
                lassign [center_of $inst] x y
                set distance [expr {hypot($x - [lindex $place 0], $y - [lindex $place 1])}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
        }
        puts [format "        column%d %s\[%d\] %.1f um from the column's nearest spare flop" $c $register $c [microns $nearest]]
    }
}

set center [centroid_of {^u_top_registers\.}]
if {$center eq ""} {
    fail "registers no u_top_registers cell"
} else {
    set counts [spares_near {*}$center {^regs}]
    set gates 0
    foreach type {nand2 nor2 inv aoi22 oai22 xor2} {
        incr gates [dict get $counts $type]
    }
    set line [format "flop %d, gates %d, buf %d within %s um of (%.1f, %.1f)" [dict get $counts flop] $gates \
        [dict get $counts buf] $::env(SPARE_NEAR) [microns [lindex $center 0]] [microns [lindex $center 1]]]
    if {[dict get $counts flop] >= 2 && $gates >= 10 && [dict get $counts buf] >= 2} {
        puts "PASS spares.registers $line"
    } else {
        fail "registers $line, against flop 2, gates 10, buf 2"
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$failures > 0} {
    puts "FAIL spares: $failures failures"
    exit 1
}
puts "PASS spares: [llength $spares] spares held as placed, tied and open: 0 failures"
