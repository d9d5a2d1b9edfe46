# ===========================================================================
# eco_arrivals.tcl : clock arrivals and endpoint slack of one top layout
# ===========================================================================

# One session times one final database of the top on its sign-off
# extraction, in one sign-off mode at one corner, and writes every clock
# pin's arrival and every endpoint's worst setup and hold slack.

source [file dirname [file normalize [info script]]]/../flow/dawlish_top/setup.tcl

set database   $::env(ARRIVAL_DATABASE)
set parasitics $::env(ARRIVAL_SPEF)
set table      $::env(ARRIVAL_TABLE)
set mode       $::env(ARRIVAL_MODE)
set corner_tag $::env(ARRIVAL_CORNER)

# The partition's timing view of the mode, and the SRAM's one view.
set timing_corners [list [dict get {SS slow FF fast TT typical} $corner_tag]]
set extra_libs([lindex $timing_corners 0]) \
    [concat [list $::env(PARTITION_DIR)/${partition}_${mode}_$corner_tag.lib] $::env(MACRO_LIBERTY)]

source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/report.tcl

read_db $database
set mode_sdc [regsub {\.flow\.sdc$} $sdc_file .$mode.sdc]

# The port budgets count from the registers' mean arrival on the built
# tree, so the constraints are read again once the extracted tree is timed.
set clock_tree_built 1
read_constraints $mode_sdc
set_propagated_clock [all_clocks]
read_spef $parasitics
read_constraints $mode_sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Clock pins
# ---------------------------------------------------------------------------

# Registers and partitions by query, and the SRAMs' clock pins as the
# top's setup names them for its early branch.
set sram_pins [get_pins [lindex $early_branches [expr {[lsearch -exact $early_branches sram] + 1}]]]

# Each clock pin is tried on every clock that all_registers relates to it.
# A partition's pins are listed under each of its clocks, and the SRAMs'
# under every clock, so a pin counts where a clock reaches it. A clock pin
# of the top's registers and SRAMs that no clock reaches would leave it out
# of the comparison, so it stops the session; the partitions' own pins are
# held to their clocks by the partition's views.
set listed  [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $partition} {
        dict set listed [get_full_name $pin] 1
    }
}
set stream [open $table w]
puts $stream "kind,mode,corner,name,clock,early_ps,late_ps"
set pins 0
set reached [dict create]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {[get_property $clock is_generated]} {
        error "generated clock $clock_name: the comparison takes created clocks only"
    }
    foreach pin [concat [all_registers -clock $clock -clock_pins] $sram_pins] {
        lassign [pin_arrival [get_full_name $pin] $clock_name rise] early late
        if {$early eq ""} {
            continue
        }
        dict set reached [get_full_name $pin] 1
        puts $stream [join [list arrival $mode $corner_tag [get_full_name $pin] $clock_name $early $late] ,]
        incr pins
    }
}

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------

set ends 0
foreach {check delay} {setup max hold min} {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
        set slack [format %.2f [expr {[$end slack] * 1e12}]]
        puts $stream [join [list $check $mode $corner_tag [get_full_name [$end pin]] "" $slack $slack] ,]
        incr ends
    }
}
close $stream
set unreached {}
foreach name [dict keys $listed] {
    if {![dict exists $reached $name]} {
        lappend unreached $name
    }
}
if {[llength $unreached] > 0} {
    error "[llength $unreached] clock pins of registers or SRAMs that no clock reaches, such as [lindex $unreached 0]"
}
puts "eco_arrivals: $pins clock pins and $ends endpoint checks, $mode $corner_tag, [file tail $database]"
