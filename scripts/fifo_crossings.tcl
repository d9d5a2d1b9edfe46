# ===========================================================================
# fifo_crossings.tcl : routed delay of the lane FIFO's pointer crossings
# ===========================================================================

# One session a partition and corner. The table gives, for each path into
# a pointer or alive-flag synchronizer, its slack against the constraints'
# bound and the delay that the bound counts (clock to output, wires and the
# first flop's setup, clock latency aside), and the log gives the worst of
# each way and their sum against the period.

foreach library $::env(CORNER_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design dawlish_channel
read_spef $::env(SPEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The constraints bound each way by half the core_clk period, which the
# bound here follows, so that the grade sets it in one place.
set period [get_property [get_clocks core_clk] period]
set bound  [expr {$period / 2.0}]
set report [open $::env(REPORT) w]
puts $report [format "%-62s %9s %9s %9s" endpoint slack delay bound]

set sum 0.0
foreach {way launch cells} {
    write fclk     {u_lane_fifo.write_gray_sync*.u_sync.stage1* u_lane_fifo.u_write_alive_sync.stage1*}
    read  core_clk {u_lane_fifo.read_gray_sync*.u_sync.stage1* u_lane_fifo.u_read_alive_sync.stage1*}
} {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_cells $cells] \
                 -path_delay max -group_path_count 100 -endpoint_path_count 1]

    # Five synchronizers each way: four Gray bits and the alive flag
    if {[llength $paths] != 5} {
        error "$way way: [llength $paths] paths found, 5 expected"
    }

    set worst 0.0
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack    [get_property $path slack]
        set delay    [expr {$bound - $slack}]
        set worst    [expr {max($worst, $delay)}]
        puts $report [format "%-62s %9.1f %9.1f %9.1f" $endpoint $slack $delay $bound]
    }
    puts [format "%-5s way  worst %7.1f ps  bound %7.1f ps" $way $worst $bound]
    set sum [expr {$sum + $worst}]
}

puts [format "both ways  %7.1f ps  period %7.1f ps" $sum $period]
close $report
