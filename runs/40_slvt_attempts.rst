.. ===========================================================================
.. 40_slvt_attempts.rst : three attempts at the 1 GHz top's SLVT target
.. ===========================================================================

=====================================================================
Run 40: three attempts at the 1 GHz top's SLVT target
=====================================================================

1 Target and start
==================

The plan's revision for release 1.5 (architecture, section 15) has the
1 GHz base keep every target that release 1.4 met, SLVT under 557 and hold
repair cells at 400 at most among them. Release 1.6's layout of the base
holds 841 SLVT cells.

Commit b58d580 was built on a new machine with ``make all`` (10 min 43 s,
exit 0); every level came out as in run 38 (841 SLVT cells, 12,502 cells,
1,652.4 um2 and 265 hold cells at the 1 GHz top, from
``make fast-stage-cells``). The new count (commit df3a582) fails on it::

    FAIL slvt_cells.dawlish_top_fast           841 SLVT cells, under 557
    FAIL slvt_cells.dawlish_top_fast_eco       841 SLVT cells, under 557

By stage, the top holds 1,011 SLVT cells after placement, 25 after the
clock stage, 1,574 after setup repair on global routes and 841 once the
route stage has returned cells with setup to spare to a slower Vt. Setup
repair on global routes inserts 1,954 buffers.

2 Cause
=======

Before that repair, on the global routes of the clock stage's database,
101 endpoints are under the 10 ps setup margin (worst -149.9 ps, TNS
-2,438.2 ps at SS): 68 output buffer eq_data registers (worst -149.9 ps),
21 tx_out ports (-89.4 ps), 9 pass-through first-stage registers (-81.0
ps, from tx_in) and 3 eq_data ports (-23.6 ps). The east port region
holds the 418 registers of tx_out, eq_data, eq_valid and eq_ready and
nothing else, and a region keeps every other cell out of its box. It
spans the east end from the last SRAM to the core edge, so:

- tx_out_data[95]: its register stands at x = 273.6 um, 18 um from its pin
  at 291.9 um; the inverter behind the register's QN and the port buffer
  stand outside the region at 260.1 and 259.9 um, west of the last SRAM.
  The path crosses the region twice. Of the east edge's 419 port buffers,
  233 stand at x = 258 to 261 um, in channel 3's realigner column, and
  none inside the region.
- eq_data[26]: its D gate, an AO332x1 that drives the D pin alone, stands
  at x = 257.9 um and drives 25.4 fF at 405 ps of slew into the register
  in the region.

3 Attempts
==========

Each attempt changes the 1 GHz top's own placement; the partitions, the
850 MHz levels and every other setting are those of b58d580. Each ran the
top's floorplan, placement, clock, route and route ECO stages in a scratch
folder with the environment that make gives the level (the final stage,
the GDS, the metal-only ECO and sign-off were not run for them). Figures:
global routes before repair from the route stage's figures (SS setup, FF
hold, WNS / TNS in ps); cells, area and SLVT cells from the route ECO
stage, whose cells the final stage keeps (the same count gives 841 on
release 1.6's layout); hold cells are the hold and route-ECO hold
repair's cells. The patches are beside this record, against b58d580.

====  ===============================  ================  ===============  ======  =======  ====  =====  =====
Try   Change                           GR setup          GR hold          Cells   um2      SLVT  Hold   Setup
====  ===============================  ================  ===============  ======  =======  ====  =====  =====
--    release 1.6 (b58d580)            -149.9 / -2,438   -34.5 / -2,042   12,502  1,652.4  841   265    +8.8
1a    pin band, both ends              -66.8 / -1,526    -63.3 / -21,069  12,877  1,687.2  751   2,863  +79.8
1b    pin band, east end               -25.6 / -103      -50.0 / -3,730   11,205  1,496.2  107   1,153  +18.7
2a    held cells, both ends            -54.5 / -231      -62.3 / -9,248   11,761  1,549.5  56    1,514  +12.0
2b    held cells, east end             -90.9 / -617      -55.4 / -8,467   12,286  1,580.9  83    1,807  +11.7
3a    moved cells, after placement     -63.3 / -149      -39.4 / -4,066   11,586  1,536.8  132   1,085  +16.0
3b    3a, first stage of one buffer    -58.9 / -180      -36.1 / -2,747   11,165  1,552.2  383   1,010  +80.1
3c    moved cells, after the tree      -49.3 / -181      -33.3 / -2,556   11,113  1,498.3  220   1,090  -16.4
3d    3c, output chains alone          -82.0 / -714      -29.1 / -2,636   12,158  1,573.0  91    1,238  +11.0
3e    3c, D gates alone                congestion        --               --      --       --    --     --
====  ===============================  ================  ===============  ======  =======  ====  =====  =====

Setup is the route ECO stage's at SS. The hold repair leaves every try at
+2.0 to +7.9 ps at FF.

Attempt 1, a pin band (``attempt1_pin_band.patch``). The region leaves a
band of 3.024 um (seven sites) free between its box and the pins, so that
the port buffers and the inverters behind the registers stand by their
pins. With both ends banded (1a, setting ``{west_end 3.024 east_end
3.024}``) tx_in's input buffers stand by their registers too, and the
pass-through's first stage misses hold at FF by up to 105.6 ps at 512
endpoints on the global routes; the east end alone (1b) mends tx_out and
the eq_data ports.

Attempt 2, held cells (``attempt2_held_cells.patch``). Beside the band,
each region also holds the cells that serve one of its registers alone:
the gate that drives its D pin and nothing else, and the buffers and
inverters between it and its port. 2b holds them at the east end alone,
2a at both ends.

Attempt 3, moved cells (``attempt3_moved_cells.patch``,
``attempt3_after_tree.patch``). The registers keep their places; only the
cells that serve one east register alone join its region and move: its D
gate and the inverters after it to the register, the port buffer to the
region's edge level with its pin (417 D gates and 415 output chains). A
chain ignores the scan chain's SI load and, at an enabled register, its
own D gate. 3a moves them after detailed placement, so the tree is built
on the moved cells; 3b adds a first stage of one BUFx4 in place of two
for the pass-through's first stage; 3c moves them once the tree stands,
so the tree is release 1.6's (offsets of the pass-through's branches 45.3
and 19.5 ps, as in release 1.6); 3d and 3e move one kind of cell alone.

4 What limits it
================

Every try meets the SLVT target but 1a, and every try breaks the target
of 400 hold repair cells. By the endpoint that each hold cell feeds (a
cell that feeds several counts in shares):

====  =========  ====  =========  ==========  ==========  =====
Try   rx_data_q  SRAM  partition  stage_data  ring frame  other
====  =========  ====  =========  ==========  ==========  =====
--    34         64    132        5           29          1
1a    839        65    34         1,546       108         273
1b    710        111   0          234         17          79
2a    960        85    0          193         112         164
2b    624        48    99         809         20          207
3a    546        105   50         193         45          144
3b    584        132   83         25          49          138
3c    636        233   117        2           26          75
3d    769        210   131        19          7           102
====  =========  ====  =========  ==========  ==========  =====

- The pass-through's first stage (stage_data, from tx_in at a minimum
  input delay of 0 from the mean arrival) depends on its sized branch.
  Where the placement changes ahead of the tree, the branch's offset on
  the placement's wires moves from 45.3 ps to 13.1 to 30.6 ps (1a to 3a),
  and the stage misses hold at FF by up to 64.8 ps on extracted wires
  before the route stage's hold repair (3a). One buffer less in the
  branch (3b) brings it back to 42.1 ps, and the stage then takes 25 hold
  cells.
- The realigner's capture registers (rx_data_q, from the partitions'
  rx_data pins) take 546 to 960 hold cells in every try against 34 in
  release 1.6's layout, 3c included, whose tree is release 1.6's: the
  clock path to rx_data_q[142] has the same ten cells in both. In 3c no
  rx_data_q endpoint is under 10 ps of hold at the route stage's first
  extraction; a second run of 3c's route stage that reports hold just
  before its repair (after setup repair and the return of fast cells)
  finds 120 under the margin, worst -12.5 ps at FF (rx_data_q[142]), and
  the repair then puts six buffers in front of rx_data_q[142]. On release
  1.6's layout 65 rx_data_q endpoints are under 10 ps at the first
  extraction, worst -9.8 ps, and the repair adds 34 cells there. What
  moves these endpoints between the extraction and the repair in the
  tries, and why the repair spends about five cells on each, was not
  found.
- 3c also ends with setup at -16.4 ps at SS, and 3e's global routing ended
  with congestion at (265.6, 135.7) um, by the east end of the corridor,
  so 3e has no later figures.

The SLVT target therefore stays missed at release 1.6's 841 cells, in the
layout that keeps every other target: an attempt that meets it, at 56 to
383 SLVT cells, leaves the top with 1,010 to 1,807 hold repair cells
against 400 at most. The layout, the metal-only ECO and their figures are
release 1.6's, and the count stands in ``make fast-checks`` and
``make fast-eco-checks`` as a listed miss.
