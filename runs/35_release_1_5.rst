.. ===========================================================================
.. 35_release_1_5.rst : the release 1.5 run
.. ===========================================================================

==========================================================================
Run 35: release 1.5, spare cells in the 1 GHz top and the metal-only ECO
==========================================================================

1 Run
=====

Commit 0f33dc9 was cloned into an empty folder, with an empty build folder
on a fresh machine, and judged by one command (49 min 27 s on 15 cores,
exit 0)::

    make signoff SIGNOFF_ARGS=--record

The run rebuilt all six levels from the RTL, ran the sign-off command on
each in turn, built the four hand-offs, ran every own check and the four
tops' floorplan checks. ``runs/signoff.csv`` is the record that it wrote:
only the metal-only ECO's 14 rows were added; every other level's rows are
unchanged, so their figures equal the committed ones (runs 30 and 32). The
earlier builds were not on this machine, so their DEFs were not compared.
The pictures ``doc/img/dawlish_top_fast.png`` and
``doc/img/dawlish_top_fast_eco.png`` are this run's.

2 Verdicts
==========

::

    SIGNOFF PASS dawlish_channel: 26 passed
    SIGNOFF OPEN dawlish_top (not signed off): 27 passed; open: goals
    SIGNOFF OPEN dawlish_top_eco (not signed off): 28 passed; open: goals
    SIGNOFF PASS dawlish_channel_fast: 26 passed
    SIGNOFF OPEN dawlish_top_fast (not signed off): 27 passed; open: goals
    SIGNOFF OPEN dawlish_top_fast_eco (not signed off): 27 passed; open: frozen, goals

Each open item has its row in ``signoff/pending``: die_area_um2 at the four
tops, and the ECO's layer/M1 'tool:' row. The floorplan checks of the four
tops fail only utilization.start (26.3 %), which has its rows.

3 The base: the 1 GHz top with spare cells
==========================================

Figures of ``dawlish_top_fast`` (release 1.4, run 30, in brackets):

- Spares (``make fast-spares``): 208 in 16 clusters, 1.92 % of the top's
  10,807 cells, 28.46 um2, 0.025 uW leakage and 23.1 uW clock power at TT;
  mix flop, nand2, nor2, inv and buf 32 each, aoi22, oai22 and xor2 16
  each; largest distance from a strip cell to a spare 37.2 to 38.4 um by
  type (121.4 to 122.5 um counting the pin bands' port buffers).
- Hold repair cells 170 (102); SLVT 442 cells, 4.1 % (307); cell area
  1,534.1 um2 (1,456.5); power at TT 106.84 mW (106.31); leakage 1.0406 mW,
  own cells 0.0094 mW (1.0379, 0.0067).
- Sign-off worst slack, ps: setup func SS/TT/FF +15.0/+133.3/+195.9
  (+13.0/+155.2/+221.1); hold func +24.1/+17.3/+2.6 (+30.7/+15.7/+0.2);
  shift setup +771.9/+859.4/+904.1, hold +18.6/+14.6/+3.5
  (+11.6/+8.5/+1.5). Port-register item 35.6/37.6/38.5 ps at SS/TT/FF
  (47.0/45.0/43.3); clock slew 43.3 ps (50.1); drop 1.288 % (1.280).
- Flat (``make fast-own-checks``): setup SS +5.7 ps (eq_ready), tx_in
  +8.8 ps, hold FF +3.4 ps, shift +35.7/+3.7 ps; core_clk insertion
  405.0 ps and skew 72.6 ps; forwarded clocks 95.1 ps, spread
  29.7/9.3/9.2/8.9 ps; summed drop 1.505 %.
- Hold margin (``make fast-hold-margin``): 129 repaired endpoints, largest
  loss 0.0 ps, margin 0 ps. Hold causes (``make fast-hold-causes``): all
  170 cells come from the route stage; 61 at SRAM write pins, all at
  u_sram5, whose driving inverters setup repair at the clock stage sized
  up (55 of 58 cells made faster on repaired paths changed there).

4 Cells by stage
================

``make fast-stage-cells`` on this run's base, and on release 1.4's top
rebuilt from commit 8e8676e with ``make fast-layout`` in another folder
(3 min 46 s):

================  ===========  =========================================  ===========  ====================================
Stage             1.5 cells    1.5 added                                  1.4 cells    1.4 added
================  ===========  =========================================  ===========  ====================================
floorplan         6,332        --                                         6,332        --
place             9,067        2,739 (1,357 slew, 949 port, 208 spares,   8,822        2,494 (1,354 slew, 949 port, 136
                               32 ties, 136 scan enable, 57 other)                     scan enable, 55 other)
tree              9,233        166 clock buffers                          8,956        134 clock buffers
clock             10,310       1,107 (1,062 setup rebuffer, 45 other)     10,239       1,319 (1,265 setup rebuffer, 54)
global_route      10,310       0                                          10,242       4 remap
route             10,819       509 (339 setup rebuffer, 170 hold)         10,332       90 hold
route_eco         10,819       0                                          10,344       12 hold
================  ===========  =========================================  ===========  ====================================

Setup repair on the placement's estimated wires, at the clock stage, adds
the most cells: 1,062 in the base and 1,265 in release 1.4; on the global
routes it resizes (1,124 and 1,113 cells) and adds none.
