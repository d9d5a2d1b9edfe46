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
