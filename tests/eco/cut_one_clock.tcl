# ===========================================================================
# cut_one_clock.tcl : copy of a layout with one register's clock pin cut
# ===========================================================================

# The arrival comparison must stop on a register that no clock reaches.
# This copy cuts the clock pin of the first register found, by query.

read_db $::env(CUT_DATABASE)
set block [ord::get_db_block]
set cut ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
        set cut [$inst getName]
        break
    }
}
if {$cut eq ""} {
    error "no register with a connected CLK pin"
}
write_db $::env(CUT_OUT)
puts "clock pin of $cut cut"
