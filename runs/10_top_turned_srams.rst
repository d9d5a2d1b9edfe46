.. ===========================================================================
.. 10_top_turned_srams.rst : the top's strip with turned SRAMs, pins north
.. ===========================================================================

============================================================
Run 10: the top with turned SRAMs, pin edge north (attempt 1)
============================================================

The first full pass started the top at 26.7 %, because upright SRAMs fix
the strip at 33.6 um. In this attempt (commit c844ebf) the eight SRAMs lie
turned in one row over the partitions, MYR90 to the west of each pair and
R270 to the east, pin edge north, with the rows of logic above them. The
strip is sized for 52 % (20.52 um, 9.72 um of rows over the SRAMs), the
corridor is derived from the 486 east-west nets (11.34 um, and 0.81 um more
so that the east edge holds its 419 pins above the SRAM row), and the die is
292.032 x 132.840 um (38,793 um2). The core's M5 straps stop at each SRAM's
grid halo, M6 straps every 2.16 um reach the SRAMs' north-south M4 rails by
stacked vias, and each SRAM's origin puts its pins on M4 and M5 tracks. The
floorplan check passed in full::

    PASS corridor.height        12.15 um across the core, 11.91 um needed by 486 nets with 258 over the strip and 0.81 um for pins
    PASS utilization.start      51.9 % at the floorplan, specification 52 %
    PASS utilization.placed     58.8 % after placement, at most 80 %
    PASS macros.strap_cut       0 M5 supply shapes over an SRAM or its halo

Global routing was judged three times before detailed routing. The table
below gives the overflow left after the global router's extra rounds.

==========================================================  ================
Floorplan                                                   Overflow
==========================================================  ================
East and west pins from the SRAM row up, M6 over SRAMs 0.65  5,499 tracks
Same, M6 over the SRAMs at full capacity                    2,029 tracks
Pins above the SRAM row only (die 1.08 um taller)           699 tracks
Port registers no longer held in 40 um regions at the ends  2 tracks
==========================================================  ================

Pins at the height of the SRAM row could leave only on M6, over the last
SRAM. The port registers' regions packed 418 registers against the east
end, and every net into them crossed one 4 um wide column at the region's
edge (192 % of the tracks near 250.8, 106.0 um); an 80 um region moved that
column west and broke setup by 327 ps. Without the regions global routing
left 2 tracks, and the tree met setup by 52.6 ps and hold by 10 ps at
10,062 cells.

Detailed routing did not close. Three calls left 2,404 markers, and every
one but a few lay on M4 along the SRAMs' pin edges::

    1136 Metal Spacing      M4   between a pin's access metal and the SRAM's VDD or VSS rail
     544 Lef58EolKeepOut    M4
     368 Lef58SpacingEndOfLine M4
     248 Corner Spacing     M4
      32 Cut Spacing        V4
      32 Short              M4

A turned SRAM's M4 supply rails run north-south and end 24 nm short of the
row of 24 nm pin squares. The kit's M4 is horizontal and right-way only, so a
pin is reached either by an M4 wire along the pin row, over the rail ends, or
by a VIA45, whose M4 bar is 46 nm along the row, so that the access metal
comes within 24 nm of a wide rail over its run. Keeping vias inside the
pins (``-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M4``) changed
nothing, since no via of the kit fits a 24 nm pin. Short M4 stubs drawn north
from each pin by script left the same markers and 384 RightWayOnGridOnly
ones more. Upright, the same rails run along the wires that leave the pins,
and run 08 routed clean. The layout picture after placement is in
``img/10_dawlish_top_turned.png``.
