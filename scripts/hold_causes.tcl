# ===========================================================================
# hold_causes.tcl : the top's hold misses before repair, and the repair
# ===========================================================================

# One session reads one stage database of the top and writes one table.
#
#   HOLD_TASK=paths    hold slack below HOLD_LIMIT ps at every endpoint, in
#                      one mode (func, shift or flow) at one corner (FF or
#                      SS), with both clock arrivals and the endpoint's group
#   HOLD_TASK=buffers  every cell that hold repair made, with the endpoints
#                      that its chain feeds and their groups
#   HOLD_TASK=masters  every cell's master, to follow what later stages
#                      changed
#   HOLD_TASK=path_cells  for each endpoint in HOLD_ENDPOINTS (one pin a
#                      line), the cells of its shortest path, at the corner
#
# HOLD_SPEF, where given, times the database on that extraction instead of
# the placement's estimate.
#
# Groups are found by query: the cell and pin of the endpoint, and for a
# register the cells that drive its data input within a few levels.

source [file dirname [file normalize [info script]]]/../flow/dawlish_top/setup.tcl

set task       $::env(HOLD_TASK)
set database   $::env(HOLD_DATABASE)
set table      $::env(HOLD_TABLE)
set hold_mode  [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "flow"}]
set corner_tag [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "FF"}]
set limit_ps   [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : $hold_margin}]

# The partition's timing view of the mode, and the SRAM's one view. With
# HOLD_SESSION=flow the session loads the slow and fast corners and the
# flow's views, as the layout's stages do, and reads the worse of the two.
set flow_session [expr {[info exists ::env(HOLD_SESSION)] && $::env(HOLD_SESSION) eq "flow"}]
if {$flow_session} {
    if {$hold_mode ne "flow"} {
        error "a flow session reads the flow's constraints"
    }
    set timing_corners {slow fast}
} else {
    set timing_corners [list [dict get {SS slow FF fast TT typical} $corner_tag]]
    set view_suffix    [expr {$hold_mode eq "flow" ? "" : "_$hold_mode"}]
    set extra_libs([lindex $timing_corners 0]) \
        [concat [list $::env(PARTITION_DIR)/${partition}${view_suffix}_$corner_tag.lib] $::env(MACRO_LIBERTY)]
}

source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl

read_db $database
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

set sram_master      $sram
set partition_master $partition

# Cells that drive an input pin within a few levels of logic. Repair
# buffers count as levels, so the search goes deep.
proc fanin_cells {iterm depth} {
    set found {}
    set nets  [list [$iterm getNet]]
    for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    lappend found port:[$bterm getName]
                }
            }
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            set master [$source getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                lappend found [$master getName]:[$source getName]
                continue
            }
            foreach input [$source getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend next [$input getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

# The group of an endpoint, given as instance and pin name (or a port).
proc endpoint_group {inst_name pin_name} {
    if {$inst_name eq ""} {
        return output_port
    }
    set inst   [[ord::get_db_block] findInst $inst_name]
    set master [[$inst getMaster] getName]
    if {$master eq $::sram_master} {
        return [expr {[string match w* $pin_name] ? "sram_write" : "sram_read"}]
    }
    if {$master eq $::partition_master} {
        return partition_input
    }
    if {$pin_name eq "SI"} {
        return scan_hop
    }
    set sources [fanin_cells [$inst findITerm $pin_name] 24]
    if {[string match u_block_realigner.* $inst_name] \
            && [lsearch -glob $sources $::partition_master:*] >= 0} {
        return realigner_capture
    }
    if {[string match u_pass_through.* $inst_name] && [lsearch -glob $sources port:tx_in_*] >= 0} {
        return pass_through_first
    }
    return other
}

proc split_pin {name} {
    if {[set cut [string last / $name]] < 0} {
        return [list "" $name]
    }
    return [list [string range $name 0 [expr {$cut - 1}]] [string range $name [expr {$cut + 1}] end]]
}

# ---------------------------------------------------------------------------
# Hold slack by endpoint
# ---------------------------------------------------------------------------

# The database timed behind its tree, in the mode's constraints, on the
# given extraction or the placement's estimate. The constraints are read
# again once the wires are in, so that the port reference is taken on them.
proc time_database {} {
    global sdc_file hold_mode platform_dir timing_corners flow_session
    read_constraints [regsub {\.flow\.sdc$} $sdc_file .$hold_mode.sdc]
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
        foreach corner $timing_corners {
            if {$flow_session} {
                read_spef -corner $corner $::env(HOLD_SPEF)
            } else {
                read_spef $::env(HOLD_SPEF)
            }
        }
    } else {
        estimate_parasitics -placement
    }
    read_constraints [regsub {\.flow\.sdc$} $sdc_file .$hold_mode.sdc]
    set_propagated_clock [all_clocks]
}

if {$task eq "paths"} {
    time_database
    if {$hold_mode eq "flow"} {
        release_static_selects
    }

    set stream [open $table w]
    puts $stream "mode,corner,endpoint,group,slack_ps,launch_ps,capture_ps,startpoint,launch_clock,capture_clock"
    set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $limit_ps -sort_by_slack]
    foreach end $ends {
        set path   [$end path]
        set start  [$path start_path]
        set spin   [get_full_name [$start pin]]
        set epin   [get_full_name [$end pin]]
        lassign [split_pin $epin] inst_name pin_name
        set lclock [expr {[$end source_clk] eq "NULL" ? "none" : [get_name [$end source_clk]]}]
        set cclock [expr {[$end target_clk] eq "NULL" ? "none" : [get_name [$end target_clk]]}]
        # Launch: the clock's arrival at the launching register's clock pin,
        # or the port's reference. Capture: the clock's arrival at the
        # capturing pin, less the edge time.
        set launch  [expr {[$start arrival] * 1e12}]
        set capture [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e12}]
        puts $stream [join [list $hold_mode $corner_tag $epin [endpoint_group $inst_name $pin_name] \
            [format %.1f [expr {[$end slack] * 1e12}]] [format %.1f $launch] [format %.1f $capture] \
            $spin $lclock $cclock] ,]
    }
    close $stream
    puts "hold_causes: [llength $ends] endpoints under $limit_ps ps, $hold_mode $corner_tag"
    exit
}

# ---------------------------------------------------------------------------
# Cells of hold repair
# ---------------------------------------------------------------------------

if {$task eq "buffers"} {
    set stream [open $table w]
    puts $stream "buffer,master,endpoints,groups"
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^(hold[0-9]+|eco_hold.*)$} [$inst getName]]} {
            continue
        }
        incr count
        # Follow the chain of repair buffers to the pins that it feeds.
        set pins {}
        set nets [list [output_net $inst]]
        set seen {}
        while {[llength $nets] > 0 && [dict size $seen] < 200} {
            set next {}
            foreach net $nets {
                if {[dict exists $seen $net]} {
                    continue
                }
                dict set seen $net 1
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "OUTPUT"} {
                        lappend pins [list "" [$bterm getName]]
                    }
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set load   [$iterm getInst]
                    set master [$load getMaster]
                    if {[$master isBlock] || [$master isSequential]} {
                        lappend pins [list [$load getName] [[$iterm getMTerm] getName]]
                    } elseif {[output_net $load] ne "NULL"} {
                        # Through repair buffers and logic to the endpoints.
                        lappend next [output_net $load]
                    }
                }
            }
            set nets $next
        }
        set names  {}
        set groups {}
        foreach pin $pins {
            lassign $pin inst_name pin_name
            lappend names [expr {$inst_name eq "" ? $pin_name : "$inst_name/$pin_name"}]
            lappend groups [endpoint_group $inst_name $pin_name]
        }
        puts $stream [join [list [$inst getName] [[$inst getMaster] getName] [join $names " "] [join [lsort -unique $groups] " "]] ,]
    }
    close $stream
    puts "hold_causes: $count hold repair cells"
    exit
}

# ---------------------------------------------------------------------------
# Masters
# ---------------------------------------------------------------------------

if {$task eq "masters"} {
    set stream [open $table w]
    puts $stream "instance,master"
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match FILLER* [$master getName]]
                || [string match DECAP* [$master getName]]} {
            continue
        }
        puts $stream "[$inst getName],[$master getName]"
    }
    close $stream
    puts "hold_causes: masters of [$block getName] written"
    exit
}

# ---------------------------------------------------------------------------
# Cells of the shortest path to given endpoints
# ---------------------------------------------------------------------------

if {$task eq "path_cells"} {
    time_database
    set stream [open $::env(HOLD_ENDPOINTS)]
    set names [split [string trim [read $stream]] \n]
    close $stream
    set stream [open $table w]
    puts $stream "mode,corner,endpoint,slack_ps,cells"
    set found 0
    foreach name $names {
        set target [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
        set ends [find_timing_paths -to $target -path_delay min -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            continue
        }
        set end [lindex $ends 0]
        set cells {}
        foreach pin [[$end path] pins] {
            if {[catch {get_cells -quiet -of_objects $pin} cell] == 0 && $cell ne ""} {
                lappend cells [get_full_name $cell]
            }
        }
        puts $stream [join [list $hold_mode $corner_tag $name [format %.1f [expr {[$end slack] * 1e12}]] [join [lsort -unique $cells] " "]] ,]
        incr found
    }
    close $stream
    puts "hold_causes: shortest paths of $found of [llength $names] endpoints, $hold_mode $corner_tag"
    exit
}

error "HOLD_TASK must be paths, buffers, masters or path_cells"
