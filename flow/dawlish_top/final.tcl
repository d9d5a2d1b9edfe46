# ===========================================================================
# final.tcl : dawlish_top fill, checks, final views, lane report
# ===========================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/final.tcl

# ---------------------------------------------------------------------------
# Forwarded clocks
# ---------------------------------------------------------------------------

# The top's share of each lane, at the slow corner: the fclkN pin to the
# partition's fclk pin, and the spread of data minus clock over the lane's
# 33 partition pins. The partition's own share is in its lane report.
set input_delay  756.0
set stream       [open $build_dir/lane_clock.rpt w]
for {set lane 0} {$lane < 4} {incr lane} {
    set partition_name [lindex [instances_of $partition] $lane]
    lassign [pin_arrival $partition_name/fclk fclk$lane rise] clock_early clock_late
    set differences {}
    foreach pin [get_pins "$partition_name/adc_data* $partition_name/adc_valid"] {
        lassign [pin_arrival [get_full_name $pin] fclk$lane] data_early data_late
        lappend differences [expr {$data_late - $input_delay - $clock_late}]
    }
    set line [format "lane %d: fclk%d pin to %s/fclk %.1f ps, data minus clock over %d pins %.1f to %.1f ps, spread %.1f ps" \
        $lane $lane $partition_name $clock_late [llength $differences] \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] \
        [expr {[tcl::mathfunc::max {*}$differences] - [tcl::mathfunc::min {*}$differences]}]]
    puts $stream $line
    puts $line
}
close $stream
