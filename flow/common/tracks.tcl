# ===========================================================================
# tracks.tcl : routing tracks derived from the technology
# ===========================================================================

# Every layer gets its own pitch across its direction, offset by half a wire,
# and the pitch of the layer below along it, so that vias land on both grids.
# M2 is the exception: it follows the cell rows, six tracks a row from 0.045
# above the rail and one on the rail, as the layer's FIRSTLASTPITCH asks.

set tech          [[ord::get_db] getTech]
set row_height    [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set lower_pitch   0.036
set lower_offset  0.009

foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer   [$tech findLayer $name]
    set pitch   [ord::dbu_to_microns [$layer getPitch]]
    set offset  [expr {[ord::dbu_to_microns [$layer getWidth]] / 2.0}]
    set across  [string equal [$layer getDirection] HORIZONTAL]

    if {$name eq "M2"} {
        foreach row_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
            make_tracks M2 -x_offset $lower_offset -x_pitch $lower_pitch \
                -y_offset $row_offset -y_pitch $row_height
        }
        set pitch   0.036
        set offset  0.009
    } elseif {$across} {
        make_tracks $name -x_offset $lower_offset -x_pitch $lower_pitch \
            -y_offset $offset -y_pitch $pitch
    } else {
        make_tracks $name -x_offset $offset -x_pitch $pitch \
            -y_offset $lower_offset -y_pitch $lower_pitch
    }

    set lower_pitch   $pitch
    set lower_offset  $offset
}
