.. ===========================================================================
.. 33_fast_eco_trial.rst : trial of the metal-only ECO on the spare cells
.. ===========================================================================

==================================================================
Run 33: trial of the metal-only ECO that adds REALIGN bit 6
==================================================================

1 Run
=====

The ECO's stages (``fast/eco/eco.mk``, ``flow/dawlish_top_fast_eco``) ran on
run 32's base in the working build: ``make fast-eco-all`` bound the change
table (``fast/eco/window_expired.eco``) to the base's spares, edited the
base's final database, routed the ECO's nets with every other wire held,
spliced them into the edit's DEF and ran the top's finish. ``signoff run
signoff/dawlish_top_fast_eco.toml`` then judged the result in one whole run
(21 min 40 s), without a nets-rerouted goal, which this trial sets. The
tries of section 3 ran the same stages by hand in a scratch folder, first
on an earlier placement of the base (05:21) and then on run 32's.

2 Result
========

The sign-off command's summary line::

    SIGNOFF FAIL dawlish_top_fast_eco (not signed off): 28 passed; failed: record;
        open: frozen, goals; not applicable: antenna, rebuilt, faults

The record item fails because ``runs/signoff.csv`` had no row for the level
yet; the release run writes it. The report, excerpt::

    OPEN  frozen       10 of 11 items passed
            fail layer/M1: 158 changes: _0118_ (VIA12 new at 37.233 113.445), ...
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  crossings    9 of 9 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    rtl registers pass 1824 of 1824 registers' next states proved equal to the RTL
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=178

The rtl and equiv items prove the routed netlist equal to the patched RTL
and to its synthesized netlist, with the six bound spare flops matched to
the RTL's new registers under their own names. Every layer but M1 keeps its
shapes in the frozen item (ports, pins, pin order, outline, clock tree,
base layers, V5, M6, V6 and M7 pass). M1 fails on the 158 V1 vias that the
ECO added or moved at spare pins: the item counts a VIA12 among M1's
shapes. Each via's M1 shape, 18 by 22 nm, lies inside the pin's 18 nm M1
bar, and the XOR of the two GDS files' M1 finds no differing polygon, so
the M1 mask is unchanged; ``make fast-eco-masks`` stands in and the item
has its 'tool:' row in ``signoff/pending``. The masks compared layer by
layer (``scripts/mask_compare.py``)::

    PASS mask.M1 19/0: 2538702 against 2538783 polygons, 0 differing, 0.000000 um2
    FAIL mask.V1 21/0: 4804880 against 4804961 polygons, 405 differing, 0.131220 um2
    FAIL mask.M2 20/0: ... 1867 differing ...      FAIL mask.V2 ... 637 differing
    FAIL mask.M3 30/0: ... 1784 differing ...      FAIL mask.V3 ... 420 differing
    FAIL mask.M4 40/0: ... 1699 differing ...      FAIL mask.V4 ... 666 differing
    FAIL mask.M5 50/0: ... 1012 differing ...
    PASS mask.V5, M6, V6, M7: 0 differing

So the ECO changes M2 to M5 and V1 to V4, the eight masks that the plan
allows, and no other.

The binding (``build/dawlish_top_fast_eco/spares.rpt``) found the patched
netlist's six new registers and one changed endpoint, the ring node's
output register bit 6, bound 85 gates and the six flops to 91 of the 208
spares, and matched the patched netlist at all seven points in 32 rounds
of 4,096 biased values. The spares used are given in the following table.

======  ====  ===========================================================
Type    Used  Clusters
======  ====  ===========================================================
flop    6     regsb (channel 0), col1c, col2c (two), col0c (held bit),
              col1b (sticky flag)
nor2    25    every realigner and top-register cluster near the control
nand2   24    as for nor2
aoi22   7     as NOR2 with paired inputs (5), and the two planned AOI22
oai22   8     the five expiry and sticky gates, and as NAND2 (2)
inv     6
buf     14    copies of tapped nets and long wires
xor2    1     a buffer with its other input tied low (channel 3's valid)
======  ====  ===========================================================

By cluster: col0a 5, col0b 5, col0c 7, col1a 8, col1b 9, col1c 8, col2a 5,
col2b 5, col2c 12, col3a 7, col3b 6, col3c 6, outa 1, regsa 3, regsb 4. The
eight stand-ins are the binding's findings: the control region around the
realigner's state, where the four channels' age and start_pending registers
stand together, ran out of NOR2 and NAND2 within 30 um, and the clusters by
channels 2 and 3's input registers out of buffers. No type was missing
within reach, so no cell had to be added.

The existing nets that the change reads, found by their functions and
tapped where they have setup to spare, are WAIT (248.4 ps of slack in the
base), all locked (121.2), a buffered copy of match (240.1 of 7 equal
nets), the snapshot's capture and its complement, the core reset, the
served read and REALIGN's address with a valid snapshot. 64 nets that only
gained pins got one branch each; 114 nets were new or lost a pin (the 23
tie nets that the spares left and the ring node's old bit-6 net).

The arrival comparison (``make fast-eco-arrivals``), worst slack in ps of
the base and the ECO, read as sign-off reads them::

    mode, corner   clock pins  moved  largest move, ps  setup start  setup ECO  hold start  hold ECO
    func_SS              1857   1851              1.10        12.37      12.35       24.65     24.52
    func_FF              1857   1853              0.69       196.29     196.30        2.71      2.55
    shift_SS             1849   1849              1.23       652.53     643.12       19.22     19.03
    shift_FF             1849   1848              0.77       823.64     818.44        3.69      3.86
    PASS: every endpoint of the ECO layout meets setup and hold in every mode and corner compared

The endpoints that R47 names lost setup at SS in func mode: the worst
start_pending input went from 221.2 to 124.1 ps, the worst read pointer
from 53.2 to 16.5 ps and the worst fill count from 124.6 to 14.5 ps, all on
channel 3, whose start and valid registers gained loads. Sign-off's worst
setup and hold are +14.9 ps at SS and +2.5 ps at FF in func mode, and
+770.8 and +3.6 ps in shift. Port-register clock 35.5, 37.5 and 38.5 ps at
SS, TT and FF, clock slew 43.3 ps at TT, drop 1.29 % on VDD, power at TT
106.85 mW against the base's 106.84 mW. Run 33's nets rerouted, 178, is the
ECO's goal.

3 Tries
=======

Each try ran the binding and the stages on the base, read the flow's
extraction and, from the third on, sign-off's slack and electrical items.

============================================  ========================  ================================================
Try                                           Setup, flow and sign-off  Finding
============================================  ========================  ================================================
1 gates bound nearest to the centre of all    -1,033 ps                 the centre of a tapped net's loads lay far from
the pins of the nets that they read                                     its driver; one path crossed the strip eight
                                                                        times between clusters 120 um apart
2 each gate placed by a named register,       -166.8 ps                 all locked arrived at 827 ps and passed eight
closest pairs first within 30 um                                        gates to the sticky flop's D
3 the late terms two or three gates from D;   +8.1 ps, +20.1 ps         ten spare inputs over the 320 ps slew limit from
copies of the start registers; then the                                 spare flops' QN and a NOR2 driving 55 to 70 um;
flags and pair terms buffered                                           fixed by buffers at their sources
4 run 32's base (placed again)                -77.5 ps                  all locked's AND4 loaded by an OAI22 stand-in
                                                                        and a 15 um branch: channel 3's read pointer
                                                                        lost 85 ps through the realigner's match
5 WAIT, all locked and match each tapped by   -163.6 ps, then -29.8 ps  the reset copy with the most slack stood far
one buffer at its driver, nets chosen by the                            away; then rx_start_q[3]'s own output, loaded
most slack                                                              with 10.3 fF, cost its read-pointer path 74 ps
6 equal nets with 150 ps of slack or the      +9.2 ps, +14.9 ps         kept: sign-off passes every item but frozen M1
most, and the nearest of those; registers                               (tool row) and the die area
taken from their buffered copies too
7 each column's new start from its valid      +9.2 ps                   channel 3's count lost 20 ps instead of 110, but
register's buffered copy                                                two spare inputs missed slew (334 ps), since
                                                                        that copy is an XOR2 stand-in; reverted
============================================  ========================  ================================================

4 Not done
==========

The sign-off run had no nets-rerouted goal; it is set from this run. The
binding's choice of tap by slack reads the base's flow extraction, not the
ECO's, so the loss on channel 3's read pointers was seen only afterwards,
by the arrival comparison. Try 7's smaller loss was not kept because of its
slew misses; a buffer placed for it would need a spare buffer by channel
3's valid register, where none was free.
