.. ===========================================================================
.. 04_partition_signoff.rst : whole sign-off run of the routed partition
.. ===========================================================================

==========================================
Run 04: sign-off run of the partition
==========================================

After the fixes of run 03 the partition was synthesized again from the RTL of
commit bf97c9a, taken through the layout flow of commit 7f8a6c4 (3 min 20 s
on 4 threads) and judged by a whole sign-off run (15 min 4 s on 8 cores). The
verdict was SIGNOFF FAIL with 25 checks passed and two failed::

    PASS  slack        33 of 33 items passed, 134 s
    PASS  equiv        5 of 5 items passed, 209 s
    PASS  lvs          7 of 7 items passed, 214 s
    PASS  crossings    10 of 10 items passed, 215 s
    PASS  rtl          5 of 5 items passed, 450 s
    PASS  coverage     3 of 3 items passed, 529 s
    PASS  gatesim      24 of 24 items passed, 753 s
    PASS  drc          3 of 3 items passed, 780 s
    PASS  ir           2 of 2 items passed, 829 s
    FAIL  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught
    ERROR record       runs/signoff.csv has no row for dawlish_channel
    figures: synth_cells=18524 die_area_um2=5977.3 cell_area_um2=3988.6
             power_mw=7.3262 setup_slack_ns=0.055491 hold_slack_ns=0.012882

The following table compares the partition before and after the fixes.

=========================  ===========  ===========
Figure                     Run 03       Run 04
=========================  ===========  ===========
setup slack, SS (ps)       +51.5        +55.5
hold slack, FF (ps)        -27.3        +12.9
cells placed               20,387       20,802
cell area (um2)            3,949.5      3,988.6
checks passed              11           25
=========================  ===========  ===========

The port buffers added 189 cells. Static drop is 0.19 % (1.3 mV) against the
1.5 % share of the partition, at 7.33 mW from the sustained workload. Coverage
is 99.17 % of lines and 98.80 % of branches. Control mutants are at 95 %.

The mutant bar is missed at this level, where the mutants sit in u_channel0
as the top's testbench exercises it: seven survivors are channel-0 faults
that no run shows at the ports (the aligner's pending-move saturation, an
rx_block_start qualification, a FIFO overflow gate, a committed threshold
bit, a correlator sum bit, the ring clock mux's select and a holdover
register). The item stands in ``signoff/pending``.
