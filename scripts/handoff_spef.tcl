# ===========================================================================
# handoff_spef.tcl : a level's parasitics as sign-off extracts them
# ===========================================================================

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# The kit's technology LEF gives its cuts no resistance. Each cut takes the
# resistance per via that the platform's RC settings give, in ohms.
set tech   [ord::get_db_tech]
set stream [open $::env(HANDOFF_RC)]
set cuts   0
foreach line [split [read $stream] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line - layer kiloohms]} {
        [$tech findLayer $layer] setResistance [expr {$kiloohms * 1000.0}]
        incr cuts
    }
}
close $stream
if {$cuts == 0} {
    puts "Error: no via resistance in $::env(HANDOFF_RC)"
    exit 1
}

# The kit has one set of extraction rules, so one file serves every corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
