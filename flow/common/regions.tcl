# ===========================================================================
# regions.tcl : port registers held in placement regions
# ===========================================================================

# Registers wired to a port, directly or through one buffer or inverter.
proc port_registers {ports} {
    set block      [ord::get_db_block]
    set registers  {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "port $port not in the netlist"
        }
        set nets [list [$bterm getNet]]
        set seen {}
        while {[llength $nets] > 0} {
            set net   [lindex $nets 0]
            set nets  [lrange $nets 1 end]
            lappend seen [$net getName]
            foreach iterm [$net getITerms] {
                set inst    [$iterm getInst]
                set master  [$inst getMaster]
                if {[$master isSequential]} {
                    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ne "CLK"} {
                        lappend registers $inst
                    }
                } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && [llength $seen] < 3} {
                    foreach other [$inst getITerms] {
                        if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                            lappend nets [$other getNet]
                        }
                    }
                }
            }
        }
    }
    return [lsort -unique $registers]
}

# Creates a region over the box (um) and puts the registers of the ports in it.
proc hold_port_registers {name ports box} {
    set block   [ord::get_db_block]
    set region  [odb::dbRegion_create $block $name]
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    set registers [port_registers $ports]
    foreach inst $registers {
        $group addInst $inst
    }
    puts [format "region %s: %d registers in {%s}" $name [llength $registers] $box]
    return [llength $registers]
}
