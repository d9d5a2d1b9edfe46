# ===========================================================================
# annotation.tcl : loaded nets that the parasitics leave out
# ===========================================================================

# Drivers of nets with a load that no SPEF names. Constant nets from tie
# cells are not timed, so they are left out.
proc unannotated_loaded_nets {} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set bare {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0 || [string match TIE* [get_property [get_property $pin instance] ref_name]]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend bare $name
        }
    }
    return $bare
}
