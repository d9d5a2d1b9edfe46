.. ===========================================================================
.. 11_top_turned_srams_south.rst : turned SRAMs with the rows beneath them
.. ===========================================================================

=================================================================
Run 11: the top with turned SRAMs, rows of logic beneath (attempt 2)
=================================================================

The second attempt put the realigner's rows on the other side of the SRAMs:
rows of logic right above the partitions and the SRAM row above them, turned
R90 and MXR90 so that the pin edge faces south, toward the rows (the change
to commit c844ebf is the SRAM row's place and the two orientations). The
strip stayed at 20.52 um for 52 % with 8.91 um of rows, and the die was
292.032 x 132.570 um. Global routing left 2 tracks of overflow, but timing
on global routes was worse than with the rows above (setup -76.0 ps and hold
-51.3 ps before repair, -37.5 ps after it), since the rows now also carry the
wires from the partitions' north pins.

The first call of the detailed router left 5,590 markers, 1,201 of them on
M4 along the SRAMs' south pin edges and the rest in the rows beneath, where
the pin-edge wires crowd the tracks. The run was stopped there. The pins
stand as close to the rail ends as in run 10, so the rule that stops it is
the same; the rows on the far side only added congestion.
