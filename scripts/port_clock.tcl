# ===========================================================================
# port_clock.tcl : the top's port registers' clock against the mean arrival
# ===========================================================================

# One session reads one stage database of a top at one corner (or, to show
# what a second corner loaded does, with the fast corner beside the slow
# one) and writes one table: for each register on a core_clk port path, its
# clock arrival against the mean clock arrival that the port constraints
# count from, and the early groups' offsets.
#
#   PORT_DATABASE  stage database
#   PORT_CORNER    SS, FF or TT
#   PORT_WIRES     spef:FILE (the stage's extraction), placement or
#                  global_routing (the flow's estimates)
#   PORT_SESSION   one (this corner alone) or flow (slow and fast loaded,
#                  as the flow's stages have them)
#   PORT_TABLE     the table written; a summary goes to the log

source [file dirname [file normalize [info script]]]/../flow/dawlish_top/setup.tcl

set database   $::env(PORT_DATABASE)
set corner_tag $::env(PORT_CORNER)
set wires      $::env(PORT_WIRES)
set session    [expr {[info exists ::env(PORT_SESSION)] ? $::env(PORT_SESSION) : "one"}]
set table      $::env(PORT_TABLE)

set corner_name [dict get {SS slow FF fast TT typical} $corner_tag]
if {$session eq "flow"} {
    set timing_corners {slow fast}
    if {$corner_name ni $timing_corners} {
        error "a flow session loads slow and fast only"
    }
} else {
    set timing_corners [list $corner_name]
}

source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/report.tcl

read_db $database
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set clock_tree_built 1
read_constraints [regsub {\.flow\.sdc$} $sdc_file .func.sdc]
set_propagated_clock [all_clocks]
if {[string match spef:* $wires]} {
    foreach corner $timing_corners {
        if {[llength $timing_corners] == 1} {
            read_spef [string range $wires 5 end]
        } else {
            read_spef -corner $corner [string range $wires 5 end]
        }
    }
} else {
    estimate_parasitics -$wires
}

# The arrival is read at the named corner; report.tcl's pin_arrival reads
# the first corner loaded, so the corner goes first.
set timing_corners [concat [list $corner_name] [lsearch -all -inline -not $timing_corners $corner_name]]

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

# The top's own core_clk registers (SRAMs and partitions aside), and those
# among them that a core_clk port's path starts or ends at.
proc clock_pin_of {cell} {
    return [get_pins -quiet [get_full_name $cell]/CLK]
}

set own {}
foreach cell [all_registers -clock [get_clocks core_clk] -cells] {
    if {![get_property $cell is_macro] && [llength [clock_pin_of $cell]] == 1} {
        lappend own [get_full_name [clock_pin_of $cell]]
    }
}

set port_cells {}
foreach end [find_timing_paths -from [get_ports {tx_in_* eq_ready}] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [$end pin]]
    if {$cell ne "" && ![get_property $cell is_macro] && [llength [clock_pin_of $cell]] == 1} {
        lappend port_cells [get_full_name $cell]
    }
}
foreach end [find_timing_paths -to [get_ports {tx_out_* eq_data* eq_valid}] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [[[$end path] start_path] pin]]
    if {$cell ne "" && ![get_property $cell is_macro] && [llength [clock_pin_of $cell]] == 1} {
        lappend port_cells [get_full_name $cell]
    }
}
set port_cells [lsort -unique $port_cells]

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

array set early {}
array set late  {}
foreach pin $own {
    lassign [pin_arrival $pin core_clk rise] early($pin) late($pin)
}
set mean_late [expr {[tcl::mathop::+ {*}[lmap pin $own {set late($pin)}]] / [llength $own]}]
set mean_mid  [expr {[tcl::mathop::+ {*}[lmap pin $own {expr {($early($pin) + $late($pin)) / 2.0}}]] / [llength $own]}]

# The reference that the constraints use.
set reference [expr {[llength $timing_corners] == 1 ? [mean_clock_arrival core_clk] : [mean_clock_arrival core_clk $corner_name]}]
if {$reference < 1e-6} {
    set reference [expr {$reference * 1e12}]
}

set stream [open $table w]
puts $stream "corner,wires,session,clock_pin,group,early_ps,late_ps,offset_ps"
set offsets {}
foreach cell $port_cells {
    set pin "$cell/CLK"
    # Clock gates that a port enables are no registers of the mean.
    if {![info exists late($pin)]} {
        continue
    }
    set group [expr {[string match u_pass_through.* $cell] ? "pass_through" : [lindex [split $cell .] 0]}]
    # Sign-off's port-register item takes each register midway between
    # its early and late arrival, against the reference.
    set offset [expr {($early($pin) + $late($pin)) / 2.0 - $reference}]
    lappend offsets [list $offset $group $pin]
    puts $stream [join [list $corner_tag $wires $session $pin $group [format %.1f $early($pin)] [format %.1f $late($pin)] [format %.1f $offset]] ,]
}
close $stream

set sorted [lsort -real -index 0 $offsets]
lassign [lindex $sorted 0] most_ahead ahead_group ahead_pin
lassign [lindex $sorted end] most_behind behind_group behind_pin
set pass [lmap item $offsets {if {[lindex $item 1] eq "pass_through"} {lindex $item 0} else continue}]
puts [format "port_clock %s %-14s %-4s reference %.1f ps  own registers %d  mean late %.1f ps  mean mid %.1f ps" \
    $corner_tag [lindex [split $wires :] 0] $session $reference [llength $own] $mean_late $mean_mid]
puts [format "port_clock %s %-14s %-4s port registers %d  most ahead %.1f ps (%s)  most behind %+.1f ps (%s)" \
    $corner_tag [lindex [split $wires :] 0] $session [llength $port_cells] $most_ahead $ahead_pin $most_behind $behind_pin]
if {[llength $pass] > 0} {
    puts [format "port_clock %s %-14s %-4s pass-through %d registers  offset %.1f to %.1f ps  earliest late arrival %.1f ps ahead of the mean late arrival" \
        $corner_tag [lindex [split $wires :] 0] $session [llength $pass] [tcl::mathfunc::min {*}$pass] [tcl::mathfunc::max {*}$pass] \
        [expr {$mean_late - [tcl::mathfunc::min {*}[lmap item $offsets {if {[lindex $item 1] eq "pass_through"} {set late([lindex $item 2])} else continue}]]}]]
}
