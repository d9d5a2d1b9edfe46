# ===========================================================================
# pins.tcl : dawlish_top pin placement
# ===========================================================================

set die_width   [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set die_height  [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]

# Places the top port wired to each named partition pin straight across
# from it on the die edge, so that the wire between them is one M5 segment.
proc place_ports_by_partition_pins {edge pin_pattern} {
    set block  [ord::get_db_block]
    set y      [expr {$edge eq "south" ? 0 : $::die_height}]
    set placed 0
    foreach name [instances_of $::partition] {
        foreach iterm [[$block findInst $name] getITerms] {
            if {![string match $pin_pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach bterm [[$iterm getNet] getBTerms] {
                set box [$iterm getBBox]
                set x   [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $y] \
                    -pin_size {0.024 0.192} -force_to_die_boundary
                incr placed
            }
        }
    }
    return $placed
}

# Splits the ports between M4 and M6, alternately, each at two tracks a pin.
proc place_pin_pairs {ports edge start} {
    set m4 {}
    set m6 {}
    foreach {first second} $ports {
        lappend m4 $first
        if {$second ne ""} {
            lappend m6 $second
        }
    }
    place_pin_row $m4 M4 $edge $start 2
    place_pin_row $m6 M6 $edge $start 2
}

# ---------------------------------------------------------------------------
# South: ADC lanes
# ---------------------------------------------------------------------------

foreach pattern {adc_data* adc_valid fclk fclk_rst_n} {
    place_ports_by_partition_pins south $pattern
}

# ---------------------------------------------------------------------------
# North: core clock, reset and test
# ---------------------------------------------------------------------------

# Each partition's chains enter and leave above its own chain pins. core_clk
# takes the middle of the edge, the shared test pins and the top's own
# chains stand beside it.
place_ports_by_partition_pins north scan_in*
place_ports_by_partition_pins north scan_out*
place_pin_row core_clk M5 north [expr {$die_width / 2.0}] 8
place_pin_row [concat core_rst_n scan_clk test_mode scan_en] M5 north [expr {$die_width / 2.0 - 5 * 0.384}] 8
place_pin_row [list "scan_in\[16\]" "scan_out\[16\]" "scan_in\[17\]" "scan_out\[17\]"] M5 north \
    [expr {$die_width / 2.0 + 2 * 0.384}] 8

# ---------------------------------------------------------------------------
# West and east: ring, pass-through and equalizer
# ---------------------------------------------------------------------------

# The ring pins sit low in the strip, near node 0 and the first partition's
# ring inputs. The pass-through bus sits above them, next to the corridor.
set strip_y [expr {$partition_y + $partition_height + $block_halo}]
place_pin_pairs [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data 0 47] \
    ring_out_valid [bus_bits ring_out_data 0 47] tx_in_valid [bus_bits tx_in_data 0 255]] west $strip_y
place_pin_pairs [concat eq_ready eq_valid [bus_bits eq_data 0 159] tx_out_valid [bus_bits tx_out_data 0 255]] east $strip_y
