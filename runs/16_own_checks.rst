.. ===========================================================================
.. 16_own_checks.rst : the own checks on the signed-off layouts
.. ===========================================================================

=================================================
Run 16: the own checks on the last layouts
=================================================

The own checks of ``scripts/checks.mk`` were run with ``make -k checks`` on
the netlists and parasitics that sign-off runs 14 and 15 wrote (commit
faed362), copied to ``build/signoff``. Flat timing reads both levels'
netlists with each partition's parasitics, in both modes at SS and FF.

Flat timing now meets the core_clk targets that runs 06 missed, and misses
two port paths by a few ps::

    PASS clock.SS.insertion                       380.5 ps, at most 595 ps
    PASS clock.SS.skew                            40.6 ps, at most 100 ps
    FAIL setup.func.SS.core_clk                   WNS     -6.2 ps  TNS       -6.2 ps       1 of  54779 endpoints failing
    PASS hold.func.FF.core_clk                    WNS      8.7 ps  TNS        0.0 ps       0 of  54751 endpoints failing
    FAIL hold.shift.FF.scan_clk                   WNS     -3.6 ps  TNS      -16.7 ps       9 of  59344 endpoints failing

At SS the top's registers see core_clk at 350.5 to 380.5 ps and the
partitions' at 342.4 to 355.4 ps (run 06: up to 447 and 352 to 365 ps). The
setup miss is the path from u_pass_through.out_data[95] to tx_out_data[95]:
the register sits on the pass-through's gated branch (clocked at 408.0 ps),
and its 427 ps through four buffers to the pin leave 640 ps of output delay
counted from the flat view's reference arrival, 317.9 ps at a partition
register, where the top's own sign-off counts from its registers' mean of
384 ps and meets the path. The hold misses are tx_in_data to the
pass-through's first stage in shift mode at FF, by the same difference. No
path between the levels misses.

A layout that read the top's port budgets with 20 ps more for setup and 10
ps more for hold ended at -21.7 ps of setup in the flow's own figures and
92.7 ps of skew among the top's registers, so it was not taken, and both
misses stand in ``signoff/pending``.

The forwarded-clock report (``build/checks/forwarded_clocks/lanes.rpt``)
is given in the following table, at SS.

====  ============================  ===================
Lane  fclkN pin to capture flops    Data-minus-clock
====  ============================  ===================
0     101.5 ps                      41.9 ps
1     101.7 ps                      42.0 ps
2     101.5 ps                      41.7 ps
3     101.6 ps                      42.0 ps
====  ============================  ===================

The spread grew from about 20 ps (run 06) to 42 ps with the partition's
repair on extracted wires, which now sees every corner; about a third of
each lane's bits arrive some 30 ps later than the rest. It stays within
60 ps. Scan shift passed on all 4 chains of the partition and all 18
of the top, four-state simulation found no control output unknown after
reset (two seeds, synthesized and placed netlists of both levels), neither
level uses SLVT cells, the two levels' drops add to 1.322 % against 3 %
(``make check-ir``), and the floorplan check failed as it must on a copy of
the top with one SRAM turned (``make check-floorplan-fault``).
