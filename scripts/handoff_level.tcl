# ===========================================================================
# handoff_level.tcl : one level read from its hand-off views
# ===========================================================================

set_thread_count $::env(THREADS)

set level     $::env(LEVEL)
set partition $::env(PARTITION)
set failures  0

proc result {view passed detail} {
    puts [format "READ %-4s %-36s %s" [expr {$passed ? "PASS" : "FAIL"}] $view $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc finish {} {
    puts [format "%s %s: %d failures" [expr {$::failures == 0 ? "PASS" : "FAIL"}] $::env(SESSION) $::failures]
    exit [expr {$::failures == 0 ? 0 : 1}]
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set lefs     [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : ""}]
set inputs   [concat $lefs [expr {[info exists ::env(LEVEL_LEF)] ? $::env(LEVEL_LEF) : ""}] $::env(LIBERTY) $::env(NETLIST) $::env(SPEF) $::env(SDC_FILE)]
foreach path $inputs {
    if {![file readable $path]} {
        result [file tail $path] 0 "missing: $path"
    }
}
if {$failures > 0} {
    finish
}

# ---------------------------------------------------------------------------
# Libraries and netlist
# ---------------------------------------------------------------------------

# A read that stops with an error fails its view by name.
proc read_view {view command} {
    if {[catch {uplevel #0 $command} message]} {
        result [file tail $view] 0 "unreadable: [string range [string map {"\n" " "} $message] 0 160]"
        finish
    }
}

foreach lef $lefs {
    read_view $lef [list read_lef $lef]
}
foreach liberty $::env(LIBERTY) {
    read_view $liberty [list read_liberty $liberty]
}
read_view $::env(NETLIST) [list read_verilog $::env(NETLIST)]
read_view $::env(NETLIST) [list link_design $level]
result [file tail $::env(NETLIST)] 1 "[llength [get_cells *]] cells linked as $level"

# ---------------------------------------------------------------------------
# Partition views at the top
# ---------------------------------------------------------------------------

# An abstract's pins without its supplies, sorted
proc signal_pins {master} {
    set names {}
    if {$master ne "NULL"} {
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] ni {POWER GROUND}} {
                lappend names [$terminal getName]
            }
        }
    }
    return [lsort $names]
}

# Every copy of the partition binds to the Liberty view, and the view, the
# abstract and each copy in the netlist have the same pins.
if {$level ne $partition} {
    set view_library [lindex $::env(LIBERTY) end]
    set copies       [get_cells -quiet -filter "ref_name == $partition" *]
    set view_cell    [get_lib_cells -quiet [file rootname [file tail $view_library]]/$partition]
    set view_pins    [lsort [lmap pin [get_lib_pins -quiet -of_objects $view_cell] {get_name $pin}]]
    set master       [[ord::get_db] findMaster $partition]
    set lef_pins     [signal_pins $master]
    set bound        [llength [lsearch -all -inline [lmap copy $copies {get_name [get_property $copy liberty_cell]}] $partition]]
    result [file tail $view_library] [expr {$bound == 4 && [llength $view_pins] > 0}] \
        "$bound copies bound to the view's cell, [llength $view_pins] pins"
    result [file tail [lindex $lefs end]] [expr {$master ne "NULL" && $lef_pins eq $view_pins}] \
        "[llength $lef_pins] signal pins, [expr {$lef_pins eq $view_pins ? "the same as" : "not the same as"}] the Liberty view's"
}

# The top's own abstract has the netlist's ports as its pins.
if {[info exists ::env(LEVEL_LEF)]} {
    read_view $::env(LEVEL_LEF) [list read_lef $::env(LEVEL_LEF)]
    set master    [[ord::get_db] findMaster $level]
    set lef_pins  [signal_pins $master]
    set ports     [lsort [lmap port [get_ports *] {get_full_name $port}]]
    result [file tail $::env(LEVEL_LEF)] [expr {$master ne "NULL" && $lef_pins eq $ports}] \
        "[llength $lef_pins] signal pins, [expr {$lef_pins eq $ports ? "the same as" : "not the same as"}] the netlist's [llength $ports] ports"
}

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------

# The SPEF is read ahead of the constraints, whose port budgets count from
# the built tree's mean arrival.
read_view $::env(SPEF) [list read_spef $::env(SPEF)]
source [file join [file dirname [info script]] annotation.tcl]
set bare [unannotated_loaded_nets]
result [file tail $::env(SPEF)] [expr {[llength $bare] == 0}] \
    "[llength $bare] loaded nets without parasitics[expr {[llength $bare] ? ", first [lindex $bare 0]" : ""}]"

set ::clock_tree_built 1
read_view $::env(SDC_FILE) [list read_sdc $::env(SDC_FILE)]
set_propagated_clock [all_clocks]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
result [file tail $::env(SDC_FILE)] [expr {[llength $clocks] > 0}] "clocks: $clocks"

# The committed constraints are written out with every budget resolved, for
# the hand-off. The written file is read back in a session of its own.
if {[info exists ::env(WRITE_SDC)]} {
    write_sdc -digits 3 $::env(WRITE_SDC)
}

# For the record only: the worst slacks that these views give.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
finish
