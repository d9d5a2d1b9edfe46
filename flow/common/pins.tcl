# ===========================================================================
# pins.tcl : pin rows on the die edge
# ===========================================================================

# The pin placer notes every pin that it moves onto the die edge.
suppress_message PPL 70

# Places ports in the given order along one edge, on the layer's tracks,
# from a start point in um, one pin every step tracks.
proc place_pin_row {ports layer edge start step} {
    set tech    [[ord::get_db] getTech]
    set layer_object [$tech findLayer $layer]
    set pitch   [ord::dbu_to_microns [$layer_object getPitch]]
    set width   [ord::dbu_to_microns [$layer_object getWidth]]
    set offset  [expr {$width / 2.0}]
    set die     [[ord::get_db_block] getDieArea]
    set die_x   [ord::dbu_to_microns [$die xMax]]
    set die_y   [ord::dbu_to_microns [$die yMax]]
    set length  [expr {4 * $pitch}]

    set track [expr {int(ceil(($start - $offset) / $pitch))}]
    foreach port $ports {
        set along [expr {$offset + $track * $pitch}]
        switch $edge {
            south { set location [list $along 0];       set size [list $width $length] }
            north { set location [list $along $die_y];  set size [list $width $length] }
            west  { set location [list 0 $along];       set size [list $length $width] }
            east  { set location [list $die_x $along];  set size [list $length $width] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        incr track $step
    }
}

proc bus_bits {name low high} {
    set bits {}
    for {set i $low} {$i <= $high} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}
