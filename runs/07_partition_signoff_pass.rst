.. ===========================================================================
.. 07_partition_signoff_pass.rst : the partition's passing sign-off run
.. ===========================================================================

==========================================
Run 07: the partition signs off
==========================================

Run 04 missed only the mutant bar, at 23 of 30. The survivors were faults of
channel 0 that no run showed at the ports, so the testbench was extended
(commit d1aedf7): every bit of a committed threshold is read back, the ring
clock mux is exercised in test mode with ring_clk held high, channel 0 gets
an odd start and a 270 degree marker so that the marker's correlation bits set
its coarse phase, and a lane is reset in the cycle that drops its first
overflowing word. No RTL changed.

The whole sign-off run with ``--record`` on commit 2287b38 (14 min 14 s on 8
cores) gave::

    SIGNOFF PASS dawlish_channel: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record
    figures: synth_cells=18524 die_area_um2=5977.3 cell_area_um2=3988.6
             power_mw=7.3262 setup_slack_ns=0.055491 hold_slack_ns=0.012882

The mutant figures before and after are given in the following table.

==========================  ============  ============
Mutants caught              Run 04        Run 07
==========================  ============  ============
partition, all (bar 26)     23 of 30      27 of 30
partition, control (14)     19 of 20      19 of 20
top, all (bar 26)           28 of 30      28 of 30
top, control (14)           18 of 20      18 of 20
==========================  ============  ============

Of the partition's three survivors, two change no output under any input (a
saturation compare at exactly 7, a reset value that the TRACK entry always
overwrites) and one shows only in cycles with rx_valid low, which the top
never reads.
