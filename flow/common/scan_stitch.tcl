# ===========================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ===========================================================================

set block  [ord::get_db_block]

# ---------------------------------------------------------------------------
# Clock domains
# ---------------------------------------------------------------------------

map_scan_domains [lsort -unique [lmap chain $scan_chains {lindex $chain 0}]]

# ---------------------------------------------------------------------------
# Chain members
# ---------------------------------------------------------------------------

array unset chain_members
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {![info exists scan_domain($name)]} {
        error "scan flop $name has no functional clock"
    }
    lassign [$inst getLocation] x y
    lappend chain_members($scan_domain($name)) [list $inst $x $y]
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

# A domain with several chains is cut into vertical slices of equal count.
# Each slice is walked in an even number of columns, down the first and up
# the next, so that a chain starts and ends near the north edge, where its
# scan_in and scan_out pins stand.
set column_width  [ord::microns_to_dbu 8.0]
array unset chain_order
foreach clock_name [array names chain_members] {
    set bits    {}
    foreach chain $scan_chains {
        if {[lindex $chain 0] eq $clock_name} {
            lappend bits [lindex $chain 1]
        }
    }
    set members [lsort -integer -index 1 $chain_members($clock_name)]
    set count   [llength $members]
    set slices  [llength $bits]
    for {set s 0} {$s < $slices} {incr s} {
        set slice   [lrange $members [expr {$s * $count / $slices}] [expr {($s + 1) * $count / $slices - 1}]]
        set x_low   [lindex $slice 0 1]
        set x_high  [lindex $slice end 1]
        set columns [expr {max(2, 2 * round(($x_high - $x_low) / (2.0 * $column_width)))}]
        set step    [expr {max(1, ($x_high - $x_low + 1) / double($columns))}]
        set order   {}
        for {set c 0} {$c < $columns} {incr c} {
            set column {}
            foreach member $slice {
                set index [expr {min($columns - 1, int(([lindex $member 1] - $x_low) / $step))}]
                if {$index == $c} {
                    lappend column $member
                }
            }
            set direction [expr {$c % 2 == 0 ? "-decreasing" : "-increasing"}]
            foreach member [lsort -integer $direction -index 2 $column] {
                lappend order [lindex $member 0]
            }
        }

        # Registers clocked ahead of the others by an early branch close the
        # chain as one unbroken segment, so that no shift hop leaves them
        # for a later register; the chain's last hop goes to its port.
        if {[info exists ::scan_chain_tail]} {
            set head {}
            set tail {}
            foreach inst $order {
                set early 0
                foreach pattern $::scan_chain_tail {
                    if {[string match $pattern [$inst getName]]} {
                        set early 1
                    }
                }
                if {$early} {
                    lappend tail $inst
                } else {
                    lappend head $inst
                }
            }
            set order [concat $head $tail]
        }

        # The chain must not end on a synchronizer's first stage.
        set last [expr {[llength $order] - 1}]
        while {$last >= 0 && [first_stage [lindex $order $last]]} {
            incr last -1
        }
        if {$last < 0} {
            error "scan chain on $clock_name holds only synchronizer stages"
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        set chain_order([lindex $bits $s]) $order
    }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

foreach bit [lsort -integer [array names chain_order]] {
    set order    $chain_order($bit)
    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }

    # scan_out leaves through the netlist's port buffer where there is one,
    # which then takes the chain in place of the tie cell.
    set port     [$block findBTerm "scan_out\[$bit\]"]
    set tie_net  [$port getNet]
    set driver   [net_driver $tie_net]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set input    [[$driver getInst] findITerm A]
        set tie_net  [$input getNet]
        $input disconnect
        $input connect $previous
    } else {
        $port disconnect
        $port connect $previous
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
        foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
    }
    puts [format "scan chain %d: %d flops on %s, ends on %s" $bit [llength $order] \
        $scan_domain([[lindex $order 0] getName]) [[lindex $order end] getName]]
}
