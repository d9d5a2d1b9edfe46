.. ===========================================================================
.. 06_own_checks.rst : flat timing, lanes, scan, four-state and SLVT
.. ===========================================================================

==================================
Run 06: the project's own checks
==================================

The own checks of ``scripts/checks.mk`` were run on the final netlists and
parasitics that the sign-off runs 04 and 05 wrote (commit 7f8a6c4):
``make check-flat-timing check-forwarded-clock check-slvt check-scan
check-xprop``. Flat timing reads both levels' netlists with each
partition's parasitics by read_spef -path, at SS and FF in both modes (44 s).
Scan shift, the four-state runs and the SLVT count read the placed netlists,
with the chains stitched, not the routed ones.

Flat timing passed in every mode and corner but one clock at SS::

    FAIL setup.func.SS.core_clk   WNS  -5.6 ps  TNS -5.6 ps   1 of 54779 endpoints failing
    PASS hold.func.FF.core_clk    WNS   9.0 ps  TNS  0.0 ps   0 of 54751 endpoints failing
    PASS clock.SS.insertion       450.7 ps, at most 595 ps
    FAIL clock.SS.skew            101.6 ps, at most 100 ps
    PASS hold.shift.FF.scan_clk   WNS   9.0 ps  TNS  0.0 ps   0 of 59344 endpoints failing

The top alone meets setup by 14.7 ps (run 05), so the flat miss lies on a
path across the boundary, where the top's views of the partition leave out
the spread of the partition's own tree. The skew comes from the same source:
partition registers see core_clk at about 352 to 365 ps and the top's
registers and SRAMs at up to 447 ps. Both stand in ``signoff/pending``.

The forwarded-clock report (``build/checks/forwarded_clocks/lanes.rpt``, a
hand-off view) is given in the following table, at SS.

====  ============================  ===================
Lane  fclkN pin to capture flops    Data-minus-clock
====  ============================  ===================
0     101.6 ps                      18.3 ps
1     101.7 ps                      21.4 ps
2     101.6 ps                      18.5 ps
3     101.6 ps                      23.2 ps
====  ============================  ===================

Every lane is within 150 ps and 60 ps. The scan shift simulation passed on all
four chains of the partition (3,158, 3,159, 323 and 212 flops) and all 18 of
the top, each pattern arriving after exactly the chain's length. The
four-state simulation found no control output unknown after reset on the
synthesized and placed netlists of both levels (two seeds each), and no level
uses SLVT cells (0 of 19,703 in the partition, 0 of 11,424 at the top).
