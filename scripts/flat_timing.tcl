# ===========================================================================
# flat_timing.tcl : slack, insertion and skew across both levels
# ===========================================================================

source [file join [file dirname [info script]] flat_design.tcl]

# The specification's core_clk targets, in ps, judged at the slow corner.
set insertion_limit  595.0
set skew_limit       100.0
set judged_corner    SS

# ---------------------------------------------------------------------------
# Slack by clock
# ---------------------------------------------------------------------------

# Each endpoint counts once, with its worst path, under its capture clock.
proc slack_by_clock {delay} {
    array set worst {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
        set clock [get_property $end endpoint_clock]
        set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_name $clock]}]
        set key   [list $clock_name [get_full_name [get_property $end endpoint]]]
        set slack [get_property $end slack]
        if {![info exists worst($key)] || $slack < $worst($key)} {
            set worst($key) $slack
        }
    }
    set table {}
    foreach key [array names worst] {
        set clock_name [lindex $key 0]
        set slack $worst($key)
        if {![dict exists $table $clock_name]} {
            dict set table $clock_name [list $slack 0.0 0 0]
        }
        lassign [dict get $table $clock_name] wns tns failing endpoints
        dict set table $clock_name [list [expr {min($wns, $slack)}] [expr {$tns + min(0.0, $slack)}] \
            [expr {$failing + ($slack < 0)}] [expr {$endpoints + 1}]]
    }
    return $table
}

foreach {check delay} {setup max hold min} {
    set table [slack_by_clock $delay]
    if {[dict size $table] == 0} {
        verdict $check.$mode.$corner 0 "no constrained endpoint"
    }
    foreach clock_name [lsort [dict keys $table]] {
        lassign [dict get $table $clock_name] wns tns failing endpoints
        verdict $check.$mode.$corner.$clock_name [expr {$wns >= 0.0}] \
            [format "WNS %8.1f ps  TNS %10.1f ps  %6d of %6d endpoints failing" $wns $tns $failing $endpoints]
    }
}

# ---------------------------------------------------------------------------
# Port paths
# ---------------------------------------------------------------------------

# The worst setup and hold path from eq_ready and from the pass-through's
# inputs, and to eq_data, noted and not judged: the slack by clock above
# judges them.
foreach {label direction ports} {eq_ready -from eq_ready tx_in -from tx_in_* eq_data -to eq_data*} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths $direction [get_ports $ports] -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
            note [format "%-8s %-5s no path" $label $check]
            continue
        }
        set path [lindex $paths 0]
        note [format "%-8s %-5s %8.1f ps  %s to %s" $label $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# ---------------------------------------------------------------------------
# core_clk insertion and skew
# ---------------------------------------------------------------------------

# Latency is taken midway between early and late arrival, which leaves out
# the derates, and counts from the core_clk pin.
proc rise_latency {pin origin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
        return ""
    }
    return [expr {($early + $late) / 2.0 - $origin}]
}

if {$mode eq "func"} {
    set sinks {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    # The write clock of an SRAM clocks no output, so it is not a register
    # clock to the timer, and is taken as a clock pin of the macro instead.
    foreach sram [get_cells -filter "ref_name == fakeregfile_128x64" *] {
        foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                dict set sinks [get_full_name $pin] $pin
            }
        }
    }

    set origin [rise_latency [get_ports core_clk] 0.0]
    if {$origin eq ""} {
        verdict clock.$corner.origin 0 "no arrival at the core_clk pin"
        set origin 0.0
    }

    set latencies {}
    set unclocked 0
    dict for {name pin} $sinks {
        set latency [rise_latency $pin $origin]
        if {$latency eq ""} {
            incr unclocked
            continue
        }
        set group [expr {[regexp {^([^/]+)/} $name - prefix] && $prefix in $partitions ? $prefix : "top"}]
        dict lappend latencies $group [list $latency $name]
    }

    set all {}
    foreach group [lsort [dict keys $latencies]] {
        set sorted [lsort -real -index 0 [dict get $latencies $group]]
        note [format "%-12s %6d sinks  latency %7.1f to %7.1f ps" $group [llength $sorted] \
            [lindex $sorted 0 0] [lindex $sorted end 0]]
        set all [concat $all $sorted]
    }
    set all [lsort -real -index 0 $all]

    if {[llength $all] == 0} {
        verdict clock.$corner.sinks 0 "no core_clk register or SRAM clock pin has an arrival"
    } else {
        set earliest   [lindex $all 0]
        set latest     [lindex $all end]
        set insertion  [lindex $latest 0]
        set skew       [expr {[lindex $latest 0] - [lindex $earliest 0]}]
        note "earliest [lindex $earliest 1], latest [lindex $latest 1]"
        verdict clock.$corner.sinks [expr {$unclocked == 0}] \
            "[llength $all] register and SRAM clock pins timed, $unclocked without a core_clk arrival"
        if {$corner eq $judged_corner} {
            verdict clock.$corner.insertion [expr {$insertion <= $insertion_limit}] \
                [format "%.1f ps, at most %.0f ps" $insertion $insertion_limit]
            verdict clock.$corner.skew [expr {$skew <= $skew_limit}] \
                [format "%.1f ps, at most %.0f ps" $skew $skew_limit]
        } else {
            note [format "insertion %.1f ps, skew %.1f ps (judged at %s only)" $insertion $skew $judged_corner]
        }
    }
}

# ---------------------------------------------------------------------------
# scan_clk latency
# ---------------------------------------------------------------------------

# In shift mode the partitions take scan_clk at their own pins and the
# top's registers through the clock mux and the core_clk tree. The latency
# of each group's registers is noted, not judged: scan_clk has no skew
# limit, and its hold is judged above.
if {$mode eq "shift"} {
    set origin [rise_latency [get_ports scan_clk] 0.0]
    set latencies {}
    foreach pin [all_registers -clock [get_clocks scan_clk] -clock_pins] {
        set name    [get_full_name $pin]
        set latency [expr {$origin eq "" ? "" : [rise_latency $pin $origin]}]
        if {$latency eq ""} {
            continue
        }
        set group [expr {[regexp {^([^/]+)/} $name - prefix] && $prefix in $partitions ? $prefix : "top"}]
        dict lappend latencies $group $latency
    }
    if {[dict size $latencies] == 0} {
        verdict clock.$corner.scan_clk 0 "no register has a scan_clk arrival"
    }
    foreach group [lsort [dict keys $latencies]] {
        set sorted [lsort -real [dict get $latencies $group]]
        note [format "scan_clk %-12s %6d sinks  latency %7.1f to %7.1f ps" $group [llength $sorted] \
            [lindex $sorted 0] [lindex $sorted end]]
    }
}

finish
