# ===========================================================================
# placement_causes.tcl : cells that placement added, by cause
# ===========================================================================

set database $::env(CAUSES_DATABASE)
read_db $database
set block [ord::get_db_block]

# Causes by the name that each step gives its cells. Cells of the netlist
# keep their hierarchical or numbered names.
set causes {
    input*         port
    output*        port
    max_length*    {long wire}
    wire*          {long wire}
    load_slew*     {slew and load}
    split*         {slew and load}
    fanout*        fanout
    scan_en_tree*  fanout
    rebuffer*      {timing-driven placement}
    *.u_macro_*    {buffers behind ties}
}

array set count {}
array set area  {}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name  [$inst getName]
    set cause synthesis
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set cause taps
    } elseif {[string match TIE* [$master getName]]} {
        set cause {tie cells}
    }
    foreach {pattern each} [expr {$cause eq "synthesis" ? $causes : {}}] {
        if {[string match $pattern $name]} {
            set cause $each
            break
        }
    }
    if {$cause eq "synthesis" && [string match {[a-z]*[0-9]} $name] && [string first . $name] < 0} {
        lappend unknown $name
        set cause unknown
    }
    if {![info exists count($cause)]} {
        set count($cause) 0
        set area($cause)  0.0
    }
    incr count($cause)
    set area($cause) [expr {$area($cause) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

puts [format "%-26s %7s %9s" cause cells "area um2"]
foreach cause [lsort [array names count]] {
    puts [format "%-26s %7d %9.1f" $cause $count($cause) $area($cause)]
}
if {[llength $unknown] > 0} {
    puts "cells of no known cause: [llength $unknown], such as [lrange $unknown 0 4]"
    exit 1
}
