# ===========================================================================
# leakage.tcl : leakage power of one routed level at the typical corner
# ===========================================================================

# Reads the level's routed netlist with the cells' typical Liberty (and the
# macros' views, where the level has any) and prints one line with the
# level's leakage in mW, summed over its own cells: a hardened block that
# the level instantiates counts with what its view states, which for a
# partition's timing view is nothing. The line also gives the level's own
# cells' share, the macros' views apart. Leakage needs no activity, so the
# line does not depend on a workload. A cell that does not link fails the
# session.

set_thread_count $::env(THREADS)

foreach liberty [concat $::env(CORNER_LIBERTY) $::env(MACRO_LIBERTY)] {
    read_liberty $liberty
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(LEVEL_TOP)

with_output_to_variable text {report_power -digits 6}
set leakage {}
set macro_leakage {}
foreach line [split $text \n] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line - internal switching leak total]} {
        set leakage $leak
    }
    if {[regexp {^Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line - internal switching leak total]} {
        set macro_leakage $leak
    }
}
if {$leakage eq "" || ![string is double -strict $leakage]} {
    puts "FAIL leakage.$::env(LEVEL_NAME) no Total line in the power report"
    exit 1
}
if {$macro_leakage eq "" || ![string is double -strict $macro_leakage]} {
    puts "FAIL leakage.$::env(LEVEL_NAME) no Macro line in the power report"
    exit 1
}
# The second figure is the level's own cells', the macros' views apart.
puts [format "leakage %-22s %9.4f mW at TT, %d instances; own cells %.4f mW" $::env(LEVEL_NAME) [expr {$leakage * 1000.0}] \
    [llength [get_cells *]] [expr {($leakage - $macro_leakage) * 1000.0}]]
