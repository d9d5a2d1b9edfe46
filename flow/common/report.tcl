# ===========================================================================
# report.tcl : placement reports
# ===========================================================================

# Buffers between a port and its loads, by level.
proc report_net_tree {port} {
    set block   [ord::get_db_block]
    set nets    [list [[$block findBTerm $port] getNet]]
    set level   0
    while {[llength $nets] > 0} {
        set next     {}
        set buffers  0
        set loads    0
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set inst [$iterm getInst]
                    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                        incr buffers
                        lappend next [output_net $inst]
                    } else {
                        incr loads
                    }
                }
            }
        }
        puts [format "%s level %d: %d nets, %d buffers, %d loads" $port $level [llength $nets] $buffers $loads]
        set nets $next
        incr level
    }
}

# Setup slack at the slow corner for each clock, then the worst paths.
proc report_clock_slack {file} {
    set stream [open $file w]
    foreach clock [all_clocks] {
        set name   [get_name $clock]
        set ends   [find_timing_paths -path_group $name -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
        set worst  1e30
        set total  0.0
        set failing 0
        foreach path $ends {
            set slack [get_property $path slack]
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        set line [format "clock %-10s endpoints %6d  WNS %9.1f ps  TNS %11.1f ps  failing %d" \
            $name [llength $ends] $worst $total $failing]
        puts $line
        puts $stream $line
    }
    close $stream
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $file
}

# ---------------------------------------------------------------------------
# Stage figures
# ---------------------------------------------------------------------------

# A session with one corner has one unnamed scene.
proc scene_option {corner} {
    if {[llength $::timing_corners] == 1} {
        return {}
    }
    return [list -scene $corner]
}

# Earliest and latest arrival at a pin from a rising edge of the clock, in
# ps, at the slow corner: of a rise, or with edge "any" of either edge.
proc pin_arrival {pin clock_name {edge any}} {
    set scene [scene_option [lindex $::timing_corners 0]]
    with_output_to_variable text {report_arrival {*}$scene -digits 3 $pin}
    if {![regexp "\\($clock_name \\^\\) r +(\\S+):(\\S+) +f +(\\S+):(\\S+)" $text - rise_early rise_late fall_early fall_late]} {
        return {}
    }
    set early {}
    set late  {}
    foreach {name low high} [list rise $rise_early $rise_late fall $fall_early $fall_late] {
        if {($edge eq "any" || $edge eq $name) && [string is double -strict $low]} {
            lappend early $low
            lappend late $high
        }
    }
    if {$early eq ""} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Latest and earliest clock arrival at the registers of one clock, in ps, at
# the slow corner, midway between early and late.
proc register_latency {clock_name {pins {}}} {
    if {$pins eq ""} {
        set pins [all_registers -clock [get_clocks $clock_name] -clock_pins -edge_triggered]
    }
    set scene [scene_option [lindex $::timing_corners 0]]
    set arrivals {}
    foreach pin $pins {
        if {[get_property [get_cells -of_objects $pin] is_macro]} {
            continue
        }
        lassign [pin_arrival $pin $clock_name rise] early late
        if {$early ne ""} {
            lappend arrivals [expr {($early + $late) / 2.0}]
        }
    }
    if {$arrivals eq ""} {
        return {0 0 0}
    }
    return [list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Setup at the slow corner, hold at the fast one, cells, area and clock
# arrivals, one line each, printed and kept beside the stage's database.
proc report_stage_figures {stage clocks {extra {}}} {
    set slow  [lindex $::timing_corners 0]
    set fast  [lindex $::timing_corners end]
    set lines {}
    lappend lines [format "%-8s setup WNS %8.1f ps  TNS %10.1f ps  (%s)" $stage \
        [worst_slack -max {*}[scene_option $slow]] [total_negative_slack -max {*}[scene_option $slow]] $slow]
    lappend lines [format "%-8s hold  WNS %8.1f ps  TNS %10.1f ps  (%s)" $stage \
        [worst_slack -min {*}[scene_option $fast]] [total_negative_slack -min {*}[scene_option $fast]] $fast]

    set cells 0
    set area  0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            continue
        }
        incr cells
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    lappend lines [format "%-8s cells %d  area %.1f um2 (taps, fill and blocks aside)" $stage $cells $area]

    foreach clock_name $clocks {
        lassign [register_latency $clock_name] count early late
        lappend lines [format "%-8s clock %-10s registers %6d  latency %6.1f to %6.1f ps  skew %5.1f ps" \
            $stage $clock_name $count $early $late [expr {$late - $early}]]
    }
    foreach clock_name $clocks {
        array unset block_arrivals
        foreach inst [[ord::get_db_block] getInsts] {
            set master [[$inst getMaster] getName]
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                lassign [pin_arrival [$inst getName]/[[$iterm getMTerm] getName] $clock_name rise] early late
                if {$early ne ""} {
                    lappend block_arrivals($master) [expr {($early + $late) / 2.0}]
                }
            }
        }
        foreach master [lsort [array names block_arrivals]] {
            set arrivals $block_arrivals($master)
            lappend lines [format "%-8s clock %-10s %-18s pins %4d  latency %6.1f to %6.1f ps" $stage $clock_name $master \
                [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        }
    }
    foreach {label clock_name net_name} $extra {
        set pins [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
        lassign [register_latency $clock_name $pins] count early late
        lappend lines [format "%-8s %-16s registers %6d  latency %6.1f to %6.1f ps  spread %5.1f ps" \
            $stage $label $count $early $late [expr {$late - $early}]]
    }

    set stream [open $::build_dir/$stage.figures w]
    foreach line $lines {
        puts $line
        puts $stream $line
    }
    close $stream
}
