# ===========================================================================
# flat_design.tcl : both levels linked flat with parasitics and mode
# ===========================================================================

set_thread_count $::env(THREADS)

set mode      $::env(CHECK_MODE)
set corner    $::env(CHECK_CORNER)
set failures  0

# Verdict lines
proc verdict {name passed detail} {
    puts [format "%-4s %-40s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc note {text} {
    puts "     $text"
}

proc finish {} {
    puts [format "%s %s mode, %s corner: %d failures" [expr {$::failures == 0 ? "PASS" : "FAIL"}] \
        $::mode $::corner $::failures]
    exit [expr {$::failures == 0 ? 0 : 1}]
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Every input must exist before anything is read, so that a missing routed
# view fails here by name and not later as unannotated nets.
set inputs [list \
    top_netlist       $::env(TOP_NETLIST) \
    partition_netlist $::env(PARTITION_NETLIST) \
    top_spef          $::env(TOP_SPEF) \
    partition_spef    $::env(PARTITION_SPEF) \
    constraints       $::env(SDC_FILE)]
foreach liberty [concat $::env(CORNER_LIBERTY) $::env(MACRO_LIBERTY)] {
    lappend inputs liberty $liberty
}
set missing 0
foreach {kind path} $inputs {
    if {$path eq "" || ![file readable $path]} {
        verdict input.$kind 0 "missing: [expr {$path eq "" ? "no path given" : $path}]"
        incr missing
    }
}
if {[llength $::env(CORNER_LIBERTY)] == 0} {
    verdict input.liberty 0 "no cell Liberty for corner $corner"
    incr missing
}
if {$missing > 0} {
    finish
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

# Cell libraries go first, because the first one read sets the time unit.
foreach liberty [concat $::env(CORNER_LIBERTY) $::env(MACRO_LIBERTY)] {
    read_liberty $liberty
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dawlish_top

# Partition copies are taken from the top's netlist, in which each stands
# as one instance of the partition's module.
set handle [open $::env(TOP_NETLIST)]
set text   [read $handle]
close $handle
set partitions {}
foreach {match name} [regexp -all -inline -line {^\s*dawlish_channel\s+\\?(\S+)\s*\(} $text] {
    lappend partitions $name
}
if {[llength $partitions] == 0} {
    verdict input.partitions 0 "no instance of dawlish_channel in $::env(TOP_NETLIST)"
    finish
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

read_spef $::env(TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(PARTITION_SPEF)
}

# A net that the files do not name, as where a copy's names fail to match,
# would be timed without wires.
source [file join [file dirname [info script]] annotation.tcl]
set bare [unannotated_loaded_nets]
verdict parasitics.$mode.$corner [expr {[llength $bare] == 0}] \
    "[llength $bare] loaded nets without parasitics[expr {[llength $bare] ? ", first [lindex $bare 0]" : ""}]"

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The top's constraints leave the lane FIFO crossings to the partitions,
# whose own constraints bound them by one core_clk period and drop their
# hold checks. Flat, each copy's lane clock is a top clock of its own, so
# the same bounds are set here for the lane clock that reaches each copy.
if {$mode eq "func"} {
    set crossing_bound [get_property [get_clocks core_clk] period]
    foreach instance $partitions {
        set lane_clocks [get_property [get_pins $instance/fclk] clocks]
        foreach lane_clock $lane_clocks {
            # Lane FIFO pointers and flags are synchronized, and its words are qualified by them.
            set_max_delay $crossing_bound -ignore_clock_latency -from $lane_clock -to [get_clocks core_clk]
            # The lane FIFO synchronizers settle what a hold check would judge here.
            set_false_path -hold -from $lane_clock -to [get_clocks core_clk]
            # The read pointer and alive flag return to the lane through synchronizers.
            set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clock
            # The lane FIFO synchronizers settle what a hold check would judge here.
            set_false_path -hold -from [get_clocks core_clk] -to $lane_clock
        }
        note "$instance: lane clock [lmap clock $lane_clocks {get_name $clock}]"
    }
}

note "mode $mode, corner $corner, [llength $partitions] partitions: $partitions"
