# ===========================================================================
# final.tcl : dawlish_channel fill, checks, final views, lane report
# ===========================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/final.tcl

# ---------------------------------------------------------------------------
# Forwarded clock
# ---------------------------------------------------------------------------

# For each capture register, at the slow corner: the fclk pin to its clock
# pin, the lane pin to its data pin, and their difference. The spread of
# that difference over the lane is what the window loses inside.
set input_delay  $lane_input_delay
set stream       [open $build_dir/lane_clock.rpt w]
set differences  {}
set clock_times  {}
puts $stream [format "%-44s %-14s %9s %9s %9s" register pin clock_ps data_ps data-clock]
foreach inst [[[ord::get_db_block] findGroup lane_capture] getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set name [$inst getName]
    lassign [pin_arrival $name/CLK fclk rise] clock_early clock_late
    lassign [pin_arrival $name/D fclk] data_early data_late
    set port {}
    foreach start [get_fanin -to [get_pins $name/D] -startpoints_only] {
        if {[string match adc_* [get_full_name $start]]} {
            set port [get_full_name $start]
        }
    }
    set data_delay [expr {$data_late - $input_delay}]
    lappend differences [expr {$data_delay - $clock_late}]
    lappend clock_times $clock_late
    puts $stream [format "%-44s %-14s %9.1f %9.1f %9.1f" $name $port $clock_late $data_delay [expr {$data_delay - $clock_late}]]
}
set summary [format "lane: %d capture registers, fclk pin to clock pin %.1f to %.1f ps, data minus clock spread %.1f ps" \
    [llength $clock_times] [tcl::mathfunc::min {*}$clock_times] [tcl::mathfunc::max {*}$clock_times] \
    [expr {[tcl::mathfunc::max {*}$differences] - [tcl::mathfunc::min {*}$differences]}]]
puts $stream $summary
puts $summary
close $stream
