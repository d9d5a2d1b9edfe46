# ===========================================================================
# scan_swap.tcl : plain flops replaced by scan flops
# ===========================================================================

# ASAP7's SDFHx1 to x3 have the pins of DFFHQNx1 to x3 plus SE and SI, and
# only QN, as the plain flops do. The masters differ in pin count, so each
# flop is rebuilt under its own name rather than swapped in place. SI stays
# open until the chains are stitched after the first global placement.

set block        [ord::get_db_block]
set scan_enable  [[$block findBTerm scan_en] getNet]
set swapped      0
set area_added   0.0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] - drive vt]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name        [$inst getName]
    set nets        {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]

    $inst rename "${name}_plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    odb::dbInst_destroy $inst

    set area_added [expr {$area_added + [ord::dbu_to_microns [expr {[$scan_master getWidth] - [$master getWidth]}]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr swapped
}

global_connect
puts [format "scan swap: %d flops, %.1f um2 added" $swapped $area_added]
