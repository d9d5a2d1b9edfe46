.. ===========================================================================
.. 24_fast_synthesis.rst : the 1 GHz grade's testbench and synthesis
.. ===========================================================================

====================================================
Run 24: the 1 GHz grade's testbench and synthesis
====================================================

1 Testbench at 1.000 ns
=======================

The grade's design descriptions state core_clk and the four lane clocks at
1.0 ns, so the sign-off command runs the bench with ``+period_ns=1.0``.
Release 1.2's bench reads only the core period from its command line and
keeps every lane at 1.176 ns. On it, ``signoff run
signoff/dawlish_top_fast.toml --only lock,design,bench`` failed at commit
ecf92fd::

    FAIL  bench        13 of 21 items passed, 66 s
      fail run/test=workload: BENCH FAIL: 4741500 throughput below 7.99 samples a cycle, after: FIGURE samples_per_cycle 6.8008
      fail run/test=backpressure: BENCH FAIL: 3287500 a ready cycle without a word while the buffer had data
      fail run/test=bubbles: BENCH FAIL: 9557300 channel 2 not in TRACK (state 2)
      fail run/test=fast_lane: BENCH FAIL: 11084500 no eq block dropped
      fail clock/fclk0: period_ns is 1.0; the runs applied 0.5, 1.176 ns
      fail clock/fclk1: period_ns is 1.0; the runs applied 1.166, 1.176 ns

``fast/tb.patch`` (commit c3d8990) makes every lane period, the drift
test's 3 % wander and the fast lanes' factors follow the core period, gives
the lane phases as fractions of it (0.0936, 0.4, 0.706 and 0.247) and the
watchdog as 34,000 core cycles. With only those changes test=ring_access
failed at 1.000 ns with "eq block joins channel 0 block 45 with channel 3
block 44" and 256 word errors: channel 3's blocks 44 and 45 both start with
the word ``cb0000032c``, and the checker's lookup, which matches by the
first word, took block 44, which had already been read. The lookup now
searches only the blocks after the last one read. With the patch::

    PASS  bench        21 of 21 items passed, 84 s     (dawlish_top_fast)
    PASS  bench        18 of 18 items passed, 72 s     (dawlish_channel_fast, as u_channel0 to 3)
      clock/fclk pass period_ns is 1.0; the runs applied 0.9893, 1.0 ns
    PASS  coverage     3 of 3 items passed             lines 99.124 %, branches 98.87 %
    PASS  mutants      2 of 2 items passed, 303 s      30 of 30, control 18 of 20
    figures: bench_samples_per_cycle=8

The two mutant survivors are release 1.1's 95 and 103 (run 13), and the
coverage figures are release 1.2's (run 23). The twelve runs took 6.4 s of
simulation together at 1.000 ns. Runs take more core cycles than at
850 MHz (workload 7,263 against 6,735), because the 8 ns ring takes more
of them.

2 The bench at 1.176 ns and on faulty copies
============================================

``make fast-bench-neutral`` runs each of the twelve tests on release 1.2's
copy (``build/dawlish_top_eco/src``) and on the grade's
(``build/fast/src``, with ``+period_ns=1.176``) and compares every line
that the bench prints. All twelve are equal, 8 to 21 lines each. The same
comparison fails on a copy that takes release 1.2's phases (0.11, 0.47,
0.83 and 0.29) as fractions of the period, where test=bubbles prints a pin
lag of 119.72 cycles in place of 119.61.

``make fast-bench-fault`` gave the following results at 1.000 ns; each copy
fails each named test on the bench's own verdict.

=============================================  ============================  ==================================================
Faulty copy                                    Tests that failed             First message
=============================================  ============================  ==================================================
Release 1.2's bench                            workload, backpressure,       throughput below 7.99 samples a cycle
                                               bubbles, fast_lane
Start window of 119 cycles                     bubbles, backpressure         only 0 of 2 eq blocks in 1024 cycles
Start window of 121 cycles                     bubbles                       eq block 31 follows block 12 without a drop
Lanes 0 and 2 at each other's phase            bubbles                       lane 2 lags lane 0 by 118.39 cycles on the pins
Lane FIFO full at 7 of its 8 entries           drift                         only 9 of 12 eq blocks in 4000 cycles
=============================================  ============================  ==================================================

``make fast-bench-netlist`` ran all twelve tests at 1.000 ns on both
synthesized netlists together (section 4), from an unknown start, with the
LVT cells simulated as their RVT twins: 12 of 12 passed. On release 1.1's
synthesized top with the grade's partition, test=bubbles failed with 3
errors and test=backpressure with 4. The sign-off's gatesim passed all
twelve runs on the partition's synthesized netlist from three random starts
and from all ones, and stopped on its final netlist, which does not exist
yet.

The depth-7 copy passes release 1.2's drift test at 1.000 ns, whose lane 2
then wanders about 1.176 ns and no longer outruns core_clk, so the scaled
wander is what loads the FIFO.

3 The FIFO's hand-off
=====================

The plan asked for lane phases that give both FIFO latencies, 2 and 3
cycles, in the skew tests. From the RTL, a word is captured one fclk edge
after the bench drives it, written with its Gray pointer at the next, and
read once two core_clk synchronizer flops have taken the pointer. A sweep of
lane 0's phase in 1 ps steps over the whole period, at 1.176 and at
1.000 ns, found the word handed on at the third core_clk edge after its
write at every phase, coincident edges included, 3 - phase cycles after it.
In test=bubbles every word of every lane was handed on at the third edge,
2.906, 2.600, 2.294 and 2.753 cycles after its write in lanes 0 to 3. The
simulation has no clock or data delay, so no phase gives a hand-off at the
second edge. The skew tests cover 2.91 cycles (lane 0 behind by 119.39
cycles at the pins, 120 at the realigner) and 2.29 cycles (lane 2 behind by
119.61, 119 at the realigner) at both periods. The sweep and the probe that
counted the edges were scratch runs and are not in the repository.

4 Synthesis
===========

Both levels were synthesized with the 850 MHz script, its settings and its
RVT and LVT libraries at the grade's constraints (commit 2e453e4). The
partition's figures beside the 850 MHz netlist's are given in the following
table. Slack is the synthesizer's: with ideal clocks before any repair, and
by its estimate of the layout.

=============================  ==============  ==============  ==============
Figure                         850 MHz         1 GHz           1 GHz, SLVT
=============================  ==============  ==============  ==============
Cells                          18,524          19,097          18,687
Area, um2                      3,264.3         3,302.9         3,265.4
LVT cells                      1,972           2,760           3,374
SLVT cells                     0               0               868
Worst slack, ideal, ps         -69.4           -61.5           -77.9
Total negative slack, ps       -1,024          -3,067          -3,913
Spare by the estimate, ps      9               9               4
=============================  ==============  ==============  ==============

At the top (own logic, partitions as black boxes) the grade gives 5,615
cells and 3,039.9 um2, with 0 ps to spare by the estimate and +46.6 ps with
ideal clocks, against release 1.2's 5,567 cells and 3,038.2 um2 at
1.176 ns. Given SLVT too it gave 5,597 cells and -38.0 ps with ideal clocks.
SLVT thus cut the partition's area by 37.5 um2 and left every slack figure
worse, so it is left to the layout's repair, which can spend it by the
placed slack.

The partition's 3,302.9 um2 start the fixed core of 5,641.1 um2 at 58.6 %,
inside 56 to 60 % (``make fast-check-area``), which fails on copies of the
results with 3,400 um2 and with no area line. Equivalence proved both
netlists equal to the patched RTL (30 s and 3 s). The 850 MHz levels' and
the ECO's synthesized netlists came out unchanged to the byte.

The 850 MHz partition's and the ECO's configurations, which now share
their settings with the grade's through common files, gave the same
results on release 1.1's and the ECO's builds: dawlish_channel lock,
crossings, constrained, exceptions and sdc 3, 10, 19, 3 and 25 items
passed (18 exceptions, 27,615 timed endpoints), dawlish_top_eco macros
11 and sdc 28. CI on a clean checkout of commit 6cf2ed7, with an empty
HOME, passed all 20 steps in 24 min 48 s, the grade's among them.

5 What was not run
==================

- The top's size check and its early constraint run need the 1 GHz
  partition's timing views, which only its layout gives: the size check
  stopped with "there is no file build/dawlish_channel_fast/dawlish_channel_SS.lib".
- gatesim needs each level's final netlist as well as the synthesized one,
  and at the top the partition's views: on the top it stopped at once.
- The partition's early run on its synthesized netlist passed constrained
  (19 of 19) and sdc (25 of 25) and failed exceptions on its four scan-port
  exceptions, which match paths only once the chains are stitched in the
  layout; the 850 MHz partition's early run reads its placed DEF for that
  reason.
- No layout, timing, power or drop figure of the grade exists yet.
