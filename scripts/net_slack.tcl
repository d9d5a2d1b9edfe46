# ===========================================================================
# net_slack.tcl : worst setup slack at each net's driver, one layout
# ===========================================================================

# Times a final database on its extraction at SS in the flow's constraints
# and writes each signal net's driver pin and worst setup slack, for the
# ECO's choice among equal nets.

source [file dirname [file normalize [info script]]]/../flow/dawlish_top/setup.tcl
set timing_corners {slow}
source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl

read_db $::env(SLACK_DATABASE)
set clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set stream [open $::env(SLACK_TABLE) w]
puts $stream "net,driver,slack_ps"
set count 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        continue
    }
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    puts $stream "[$net getName],[get_full_name $pin],[expr {$slack eq "INF" ? "inf" : [format %.1f $slack]}]"
    incr count
}
close $stream
puts "net_slack: $count nets"
