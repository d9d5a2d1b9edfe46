.. ===========================================================================
.. 34_fast_eco.rst : the metal-only ECO that adds REALIGN bit 6
.. ===========================================================================

=======================================================================
Run 34: the metal-only ECO on the 1 GHz top's spare cells (release 1.5)
=======================================================================

1 Run
=====

The figures below come from the ECO's stages and checks as ``make signoff``
ran them in run 35 (commit 0f33dc9, clean checkout, empty build folder):
``make fast-eco-all`` on the base's final database
(``build/dawlish_top_fast/final.odb``), the sign-off command on
``signoff/dawlish_top_fast_eco.toml`` and ``make fast-eco-checks``. They
equal run 33's trial on the working build, figure for figure.

2 Spares used, by type and cluster
==================================

``build/dawlish_top_fast_eco/spares.rpt`` (``scripts/eco_spares.py``),
91 of the 208 spares:

======  ====  ===========================================================
Type    Used  Clusters (count)
======  ====  ===========================================================
nor2    25    col0a-col3c 2 each (24), regsb 1
nand2   24    col0a-col3c except col0c 2 each (22), regsb 2
buf     14    col1a 2, col1c 2, col2c 2, col3c 2, regsa 2, col0c, col1b,
              col3a, outa 1 each
oai22   8     col0a, col0b, col1a, col1b, col2a, col2b, col3a, col3b
aoi22   7     col0c, col1a, col1b, col2c, col3a, col3b, regsa
flop    6     col2c 2, col0c, col1b, col1c, regsb
inv     6     col0c 2, col2c 2, col1b, col1c
xor2    1     col2c
======  ====  ===========================================================

Eight functions found no free spare of their type within 30 um and were
served by another type with paired or tied inputs (five nor2 by aoi22, two
nand2 by oai22, one buf by xor2); the report lists each. The table's seven
new register inputs were simulated against the patched netlist, 32 rounds
of 4,096 biased values, and were equal.

3 Nets, layers and frozen items
===============================

- Nets: 65 gained loads, 85 are new, one endpoint pin moved; 178 nets were
  routed (64 of them branches added to kept wires, 49 old segments cut
  where a branch meets them), with 11,906 nets held.
- Sign-off goals: cells_added, cells_removed, cells_resized and
  cells_moved 0; nets_rerouted 178 (at most 178).
- Layers changed: V1, M2, V2, M3, V3, M4, V4 and M5. The mask comparison
  (``make fast-eco-masks``) finds no differing polygon on M1 (2,538,702
  against 2,538,783 polygons), V5, M6, V6 or M7.
- Sign-off's frozen group: ports, pins, pin_order, outline, clock_tree,
  base_layers and layers V5, M6, V6, M7 with 0 changes; layer/M1 fails with
  158 changes, every one a new VIA12 at a spare's pin, which stands in
  ``signoff/pending`` as a 'tool:' row (the M1 mask comparison stands in).

Sign-off excerpt::

    OPEN  frozen       10 of 11 items passed, 43 s
            fail layer/M1: 158 changes: _0118_ (VIA12 new at 37.233 113.445), ...
    OPEN  goals        6 of 7 items passed, 0 s
            fail die_area_um2: 45417 (at most 40000) [open: ...]
    SIGNOFF OPEN dawlish_top_fast_eco (not signed off): 27 passed; open: frozen, goals;
        not applicable: lock, antenna, rebuilt, faults, record

4 Arrival comparison
====================

``build/dawlish_top_fast_eco/arrivals.rpt``: base against ECO, worst slack
in ps.

==========  ==========  =====  ==========  ===========  =========  ==========  ========
Mode, corn  Clock pins  Moved  Largest mv  Setup start  Setup ECO  Hold start  Hold ECO
==========  ==========  =====  ==========  ===========  =========  ==========  ========
func SS     1,857       1,851  1.10        12.37        12.35      24.65       24.52
func FF     1,857       1,853  0.69        196.29       196.30     2.71        2.55
shift SS    1,849       1,849  1.23        652.53       643.12     19.22       19.03
shift FF    1,849       1,848  0.77        823.64       818.44     3.69        3.86
==========  ==========  =====  ==========  ===========  =========  ==========  ========

The largest setup losses are on channel 3's realigner column, whose
registers now also drive the new terms: count[8] 124.6 to 14.5 ps at SS.

5 Timing, clocks and own checks
===============================

Sign-off, worst slack in ps (base of run 35 in brackets): setup func
SS/TT/FF +14.9/+133.3/+195.9 (+15.0/+133.3/+195.9); hold func
+24.0/+17.2/+2.5 (+24.1/+17.3/+2.6); shift setup +770.8/+858.6/+903.6,
shift hold +18.4/+15.0/+3.6 (+18.6/+14.6/+3.5). Port-register item
35.5/37.5/38.4 ps at SS/TT/FF; clock slew 43.3 ps at TT; drop 1.288 % VDD;
power 106.85 mW at TT.

Own checks (``make fast-eco-checks``): flat setup at SS +2.7 ps (eq_ready
to eq_data[93]), flat hold at FF +3.2 ps, shift +36.0/+3.9 ps; flat
core_clk insertion 405.1 ps and skew 72.6 ps; forwarded clocks 95.1 ps at
worst, spread 29.7 ps; summed drop 1.505 %; scan shift on all 18 chains
(chain 16 holds 1,708 flops with the six bound spare flops); four-state
runs; hand-off 19 of 19 views; the ECO's bench, 12 tests at 1.000 ns in 9
s, and its four faulty copies each failing their named tests; the crossing
names spare_col0c_flop_0; the mask comparison fails on M2 as intended.
