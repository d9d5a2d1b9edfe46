# ===========================================================================
# extract.tcl : a level's parasitics as sign-off extracts them
# ===========================================================================

# Run in OpenROAD, whose extraction on the kit's rules equals sign-off's.
# The layout tool's own reads 14 % more wire capacitance in the partition
# and 7 % more at the top. The partition's timing views and the hand-off
# SPEF come from this file.

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The kit's technology LEF gives its cuts no resistance. Each cut takes the
# resistance per via that the platform's RC settings give, in ohms.
set tech   [ord::get_db_tech]
set stream [open $::env(EXTRACT_RC)]
set cuts   0
foreach line [split [read $stream] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line - layer kiloohms]} {
        [$tech findLayer $layer] setResistance [expr {$kiloohms * 1000.0}]
        incr cuts
    }
}
close $stream
if {$cuts == 0} {
    puts "Error: no via resistance in $::env(EXTRACT_RC)"
    exit 1
}

# The kit has one set of extraction rules, so one file serves every corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
