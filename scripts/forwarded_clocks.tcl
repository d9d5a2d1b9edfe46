# ===========================================================================
# forwarded_clocks.tcl : lane clock and data delays to capture flops
# ===========================================================================

source [file join [file dirname [info script]] flat_design.tcl]

# The specification's forwarded-clock targets, in ps.
set clock_limit   150.0
set spread_limit  60.0
set lanes         {0 1 2 3}
set lane_bits     33

set report [open $::env(REPORT) w]

proc table_line {text} {
    puts $::report $text
    puts "     $text"
}

# Late rise arrival, or empty
proc late_rise {object} {
    set value [get_property $object arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        return ""
    }
    return $value
}

# ---------------------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------------------

# Each data pin is followed to the registers that capture it. The clock
# delay counts from the fclk pin to the capture flop's clock pin, and the
# data delay from the data pin to its D pin, both late and at this corner.
foreach lane $lanes {
    set clock_origin [late_rise [get_ports fclk$lane]]
    if {$clock_origin eq ""} {
        verdict lane$lane.clock 0 "fclk$lane has no arrival at its pin"
        continue
    }
    set data_pins {}
    for {set bit 31} {$bit >= 0} {incr bit -1} {
        lappend data_pins "adc${lane}_data\[$bit\]"
    }
    lappend data_pins adc${lane}_valid

    table_line ""
    table_line "Lane $lane, fclk$lane, corner $corner"
    table_line [format "%-16s %-64s %8s %8s %8s" "Pin" "Capture flop" "Clock" "Data" "Data-clk"]

    set rows {}
    set uncaptured {}
    foreach port_name $data_pins {
        set port [get_ports -quiet $port_name]
        if {[llength $port] == 0} {
            lappend uncaptured $port_name
            continue
        }
        set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
        set captured 0
        foreach end $ends {
            set clock [get_property $end endpoint_clock]
            if {$clock eq "NULL" || $clock eq "" || [get_name $clock] ne "fclk$lane"} {
                continue
            }
            set clock_pin [get_property $end endpoint_clock_pin]
            if {$clock_pin eq "NULL" || $clock_pin eq "" || [late_rise $clock_pin] eq ""} {
                continue
            }
            set points [get_property $end points]
            set start_arrival [get_property [lindex $points 0] arrival]
            set data_delay  [expr {[get_property $end arrival] - $start_arrival}]
            set clock_delay [expr {[late_rise $clock_pin] - $clock_origin}]
            set flop [get_full_name [get_property $clock_pin instance]]
            lappend rows [list $port_name $flop $clock_delay $data_delay [expr {$data_delay - $clock_delay}]]
            table_line [format "%-16s %-64s %8.1f %8.1f %8.1f" $port_name $flop $clock_delay $data_delay \
                [expr {$data_delay - $clock_delay}]]
            incr captured
        }
        if {$captured == 0} {
            lappend uncaptured $port_name
        }
    }

    # -----------------------------------------------------------------------
    # Verdicts
    # -----------------------------------------------------------------------

    set pins_captured [llength [lsort -unique [lmap row $rows {lindex $row 0}]]]
    verdict lane$lane.capture [expr {$pins_captured == $lane_bits && [llength $uncaptured] == 0}] \
        "$pins_captured of $lane_bits pins reach a capture flop on fclk$lane[expr {[llength $uncaptured] ? ", not [join $uncaptured {, }]" : ""}]"
    if {[llength $rows] == 0} {
        continue
    }
    set clock_delays [lmap row $rows {lindex $row 2}]
    set differences  [lmap row $rows {lindex $row 4}]
    set clock_worst  [tcl::mathfunc::max {*}$clock_delays]
    set spread       [expr {[tcl::mathfunc::max {*}$differences] - [tcl::mathfunc::min {*}$differences]}]
    table_line [format "%-16s %-64s %8.1f %8s %8.1f" "worst/spread" "" $clock_worst "" $spread]
    verdict lane$lane.clock [expr {$clock_worst <= $clock_limit}] \
        [format "%.1f ps from fclk%d to the latest capture flop, at most %.0f ps" $clock_worst $lane $clock_limit]
    verdict lane$lane.spread [expr {$spread <= $spread_limit}] \
        [format "%.1f ps of data-minus-clock spread over %d flops, at most %.0f ps" $spread [llength $rows] $spread_limit]
}

close $report
finish
