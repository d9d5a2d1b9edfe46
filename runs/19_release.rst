.. ===========================================================================
.. 19_release.rst : the release run of 1.0 on a clean checkout
.. ===========================================================================

======================================================
Run 19: release 1.0, make signoff on a clean checkout
======================================================

This run rebuilt everything from the committed files of commit 51eda67, in a
fresh clone with an empty build folder, by ``make signoff
SIGNOFF_ARGS=--record`` (2,220 s on 15 cores). The target synthesized both
levels, ran both layouts to GDS, proved equivalence, signed off the partition
and then the top, built the hand-off and ran every own check. It exited 0.
The partition signs off and the top is open on its die-area goal alone::

    SIGNOFF PASS dawlish_channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 45417 (at most 40000) [open: the top's die is 292.032 x 155.52 um ...]
    SIGNOFF OPEN dawlish_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

1 Hold ECO at the top
=====================

Flat timing in shift mode at FF had missed hold by 1.1 ps from tx_in_data[61]
to u_pass_through.stage_data[61] (run 18). Flat, the port's budget counts
from a partition register's early arrival, and the register sits behind the
pass-through's clock gate, so the top's own repair cannot see the miss. A
scripted stage after the route (``flow/dawlish_top/route_eco.tcl``) now puts
one BUFx2 in front of that D pin and routes the changed nets again, with no
router marker left. The worst flat hold path in shift mode at FF is now an
ADC lane input at +4.1 ps. The top's other figures did not move, as the
following table shows.

=====================================  ==============  ==============
Figure                                 Run 17, 18      Run 19
=====================================  ==============  ==============
Flat hold, shift, FF                   -1.1 ps         +4.1 ps
Flat hold, func, FF                    +12.9 ps        +12.9 ps
Flat setup, func, SS                   +54.9 ps        +54.9 ps
Top setup, SS (sign-off)               +73.5 ps        +73.5 ps
Top hold, FF (sign-off)                +12.9 ps        +12.9 ps
Top cells                              12,688          12,689
Top cell area                          1,703.8 um2     1,703.9 um2
Top power                              91.54 mW        91.54 mW
=====================================  ==============  ==============

A top-only sign-off of this layout in the working build, before the clean
run, failed its levels and record checks: the partition's GDS had been
written again since the partition's own run, so that run no longer judged
it, and the top's power then left out the partitions' 4 x 7.33 mW (62.2 mW
against the recorded 91.5 mW). In the clean run the partition is judged
first, and both checks pass.

2 Sign-off figures
==================

The figures of the two runs are given in the following table, and
``runs/signoff.csv`` holds what ``--record`` wrote.

===================================  ===============  ===============
Figure                               dawlish_channel  dawlish_top
===================================  ===============  ===============
Verdict                              SIGNOFF PASS     SIGNOFF OPEN
Setup slack, func, SS                +55.5 ps         +73.5 ps
Hold slack, FF                       +12.9 ps         +12.9 ps
Setup slack, shift, SS               +1,089.8 ps      +847.1 ps
Clock slew at registers, TT          26.9 ps          54.7 ps
Power on the sustained workload      7.33 mW          91.54 mW
Static drop                          0.19 % (1.3 mV)  1.10 % (7.7 mV)
Die                                  5,977.3 um2      45,416.8 um2
Placed cells, cell area              20,830, 3,989.2  12,689, 1,703.9
Wire length                          74,624 um        296,865 um
DRC violations, router violations    0, 0             0, 0
Line and branch coverage             99.2 %, 98.8 %   99.1 %, 98.9 %
Mutants caught, all and control      90 %, 95 %       100 %, 90 %
Bench throughput                     8.0 a cycle      8.0 a cycle
===================================  ===============  ===============

The mutant survivors are those of runs 13 and 14: at the partition 3 and 29
(equivalent) and 4 and 96 (rx_data while rx_valid is low), at the top 95
(needs 65,536 drops) and 103 (not observable at a port).

3 Own checks and hand-off
=========================

``make -k checks`` passed every check::

    PASS setup.func.SS.core_clk                   WNS     54.9 ps  TNS        0.0 ps       0 of  54779 endpoints failing
    PASS hold.func.FF.core_clk                    WNS     12.9 ps  TNS        0.0 ps       0 of  54751 endpoints failing
    PASS hold.shift.FF.scan_clk                   WNS      4.1 ps  TNS        0.0 ps       0 of  59344 endpoints failing
    PASS clock.SS.insertion                       378.4 ps, at most 595 ps
    PASS clock.SS.skew                            27.5 ps, at most 100 ps
    PASS lane1.clock                              101.7 ps from fclk1 to the latest capture flop, at most 150 ps
    PASS lane1.spread                             42.0 ps of data-minus-clock spread over 33 flops, at most 60 ps
    PASS scan.dawlish_top scan shift, 18 chains, 3287 cycles
    PASS slvt.dawlish_top                        0.0 % SLVT (0 of 12689 cells), at most 32 %
    PASS ir.total             1.285 % of the supply, at most 3.0 %

Scan shift, the four-state runs and the SLVT count now read the routed
netlists of the hand-off. The partition's chains hold 3,158, 3,159 (core_clk),
323 (fclk) and 212 (ring_clk) flops, and the top's two chains 1,676 (core_clk)
and 117 (ring_clk). The four-state runs found no control output unknown after
reset on the synthesized and routed netlists of both levels. The floorplan
check failed as it must on the copy with one SRAM turned, and the hand-off's
read check failed as it must on a partition abstract without one pin.

``make handoff`` wrote 19 views and read each back (``PASS manifest: 19 of 19
views, 0 failures``). Its manifest says that the views were built from commit
51eda67 with uncommitted changes: the one change in the checkout was
``runs/signoff.csv``, which ``--record`` had just written. Flat timing and the lane report now read the hand-off
netlists and SPEF. That SPEF is extracted by OpenROAD, whose wire capacitance
equals sign-off's (47.08 pF at the top, 10.41 pF in the partition), and every
flat figure of run 18 came out the same on it. The router's own extraction of
the same layouts reads 7 % and 14 % more.

4 Not run
=========

The lock check was not applicable in the clean clone, which has no locked
limits beside it. ``signoff lock`` in the working repository passed on the
same limit files. The top's floorplan check is not part of ``make signoff``:
it fails on the starting utilization (26.3 % against 52 %), the listed miss,
and passes every other item (run 12). ``signoff run --release`` was not run,
because the top is not SIGNOFF PASS, so release 1.0 is not signed off.
