# ===========================================================================
# placed_paths.tcl : setup paths of a placed level, by clock and structure
# ===========================================================================

# Times the placed database at the slow corner, before any clock tree, with
# the flow's constraints: ideal clocks with their setup uncertainty standing
# for the tree's skew, the constraints' derates, the swapped scan flops and
# the netlist's clock gates. For each clock it gives the endpoints, WNS and
# TNS; for the endpoints within PATHS_WINDOW ps of failing it groups them by
# the structure that they start and end in (the first two levels of the
# instance names), with the worst path of each; and it prints the worst
# path of each such clock in full. The report goes to PATHS_REPORT.

set level       $::env(LEVEL)
set flow_dir    [file normalize [file dirname [info script]]/../flow]
source $flow_dir/$level/setup.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl

set window  $::env(PATHS_WINDOW)
set report  $::env(PATHS_REPORT)

open_stage place
estimate_parasitics -placement

proc structure {name} {
    set parts [split [regsub {/[^/]*$} $name ""] .]
    if {[llength $parts] == 1} {
        return "(ports)"
    }
    set kept {}
    foreach part [lrange $parts 0 end-1] {
        if {![string match u_* $part] || [llength $kept] == 2} {
            break
        }
        lappend kept $part
    }
    return [expr {[llength $kept] ? [join $kept .] : "(level)"}]
}

set detailed {}
set stream [open $report w]
puts $stream "placed setup paths of $::env(BUILD_DIR), slow corner, ideal clocks, $::env(SDC_FILE)"
puts $stream ""
foreach clock [all_clocks] {
    set name  [get_name $clock]
    set ends  [find_timing_paths -path_group $name -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e30]
    set worst 1e30
    set total 0.0
    set failing 0
    set near 0
    array unset count
    array unset least
    array unset sample
    foreach path $ends {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        if {$slack < $window} {
            incr near
            set from [get_full_name [get_property $path startpoint]]
            set to   [get_full_name [get_property $path endpoint]]
            set key  "[structure $from] -> [structure $to]"
            incr count($key)
            if {![info exists least($key)] || $slack < $least($key)} {
                set least($key)  $slack
                set sample($key) "$from -> $to"
            }
        }
    }
    puts $stream [format "clock %-10s endpoints %6d  WNS %8.1f ps  TNS %10.1f ps  failing %5d  within %.0f ps %5d" \
        $name [llength $ends] $worst $total $failing $window $near]
    foreach key [lsort -command {apply {{a b} {expr {$::least($a) < $::least($b) ? -1 : 1}}}} [array names count]] {
        puts $stream [format "    %-64s %5d ends  worst %8.1f ps  %s" $key $count($key) $least($key) $sample($key)]
    }
    if {$near > 0} {
        lappend detailed $name
    }
}
puts $stream ""
close $stream
foreach name $detailed {
    report_checks -path_delay max -group_path_count 1 -path_group $name -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 >> $report
}
puts "placed paths written to $report"
