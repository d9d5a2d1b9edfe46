.. ===========================================================================
.. 23_release_1_2.rst : the release 1.2 run, frozen levels and the ECO
.. ===========================================================================

====================================================
Run 23: release 1.2, the frozen levels and the ECO
====================================================

1 Run
=====

Commit 05794d8 was cloned into an empty folder, with an empty build folder,
and judged by one command (54 min on 15 cores, exit 0)::

    make signoff SIGNOFF_ARGS=--record

The run rebuilt the partition and release 1.1's top from the RTL, built the
ECO on that top (``make eco-all``: patched copies, synthesis, cone
comparison, edit, routed repair, finish, GDS, LEF, picture, equivalence
proof and arrival comparison), ran the sign-off command on the partition,
the top and the ECO, built both hand-offs and ran every own check on both
tops. ``runs/signoff.csv`` is the record that the run wrote; its rows of
the partition and the top are those of run 21, and the ECO's rows are new.

An earlier run of the same command on commit 5cac61d, which lacked only
``make eco-bench-fault``, gave the same verdicts and figures (46 min, exit
0). Beside that run, commit 15c1b86, which run 21 judged, was built in a
second empty folder (``make synth layout`` of both levels). The final DEFs
of both levels are equal to the byte in the two builds: make still builds
release 1.1's layouts unchanged.

2 Verdicts
==========

The sign-off command's summary lines were these::

    SIGNOFF PASS dawlish_channel: 26 passed; not applicable: lock, frozen,
        macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dawlish_top (not signed off): 27 passed; open: goals;
        not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN dawlish_top_eco (not signed off): 28 passed; open: goals;
        not applicable: lock, antenna, rebuilt, faults, record

    PASS  frozen       7 of 7 items passed, 102 s
            note: placement: frozen.except allows 16 changes
    OPEN  goals        6 of 7 items passed, 0 s
            fail die_area_um2: 45417 (at most 40000) [open: the ECO keeps
            release 1.1's die, ...]
    figures: bench_samples_per_cycle=8 synth_cells=5555 die_area_um2=45417
        core_area_um2=44455 cell_area_um2=1555.8 wire_length_um=3.0066e+05
        power_mw=91.086 period_ns=1.176 setup_slack_ns=0.051445
        hold_slack_ns=0.010409 timed_endpoints=9774 exceptions=16
        excepted_endpoints=204 max_delays_ns=1.176

The partition's and the top's figures equal run 21's in every digit. The
lock check was not applicable in the clean checkout, which has no locked
limits beside it; ``signoff lock`` passed in the working repository on the
same files (LOCK PASS, 0 of 6 locked files missing or changed). ``signoff run --release`` was not run, since the top and
the ECO are OPEN.

The ECO's goals, from its report::

    pass cells_added     16 (at most 16)
    pass cells_removed   16 (at most 16)
    pass cells_resized   0 (at most 0)
    pass cells_moved     0 (at most 0)
    pass nets_rerouted   78 (at most 78)
    fail die_area_um2    45417 (at most 40000)

and its [frozen] items: ports, pins, pin order, outline, clock tree and
placement with 0 changes, and no except entry that matches no change.

The worst slack of each mode and corner at the ECO top is given in the
following table, in ps, beside release 1.1's top of the same run. No
endpoint failed, so every TNS is 0.

=====  ======  ==========  ==========  ==========  ==========
Mode   Corner  Top setup   ECO setup   Top hold    ECO hold
=====  ======  ==========  ==========  ==========  ==========
func   SS      +51.5       +51.4       +33.2       +33.5
func   TT      +198.8      +198.7      +22.5       +22.6
func   FF      +271.4      +271.3      +10.8       +11.0
shift  SS      +907.8      +907.8      +24.7       +24.9
shift  TT      +996.0      +996.0      +17.1       +17.3
shift  FF      +1,044.9    +1,044.9    +10.3       +10.4
=====  ======  ==========  ==========  ==========  ==========

The ECO's worst paths are release 1.1's: setup from eq_ready to the output
buffer (func, SS), hold from a realigner capture register to u_sram5's
write data (func, FF) and from adc0_data[6] to u_channel0 (shift, FF). Its
clocks check read 38.8 ps of port skew at SS (at most 58.8 ps, release 1.1
38.6 ps), a clock slew of 44.8 ps at TT (at most 60 ps), and a static drop
of 1.095 % on VDD and 0.997 % on VSS (at most 2.25 %). DRC, LVS and
routing passed; the bench, coverage (99.12 % of lines, 98.87 % of branches)
and mutants (30 of 30, and 18 of 20 in control logic) ran on the patched
copies, and the four-state simulation on the patched synthesized and the
ECO's routed netlists passed all twelve runs from every start state.

The two surviving mutants are release 1.1's (run 13): 95, the saturation of
the 16-bit dropped-block count, which needs 65,536 drops, and 103, bit 0 of
partition 3's ring_count in the reset handshake, which changes no port. They
stay listed as bench weaknesses.

3 The ECO
=========

The cone comparison, the edit, the repair and the arrival comparison gave
the figures of the trial route (run 22) to the digit. From
``build/dawlish_top_eco/cones.rpt`` and ``edit.rpt``::

    endpoints compared: 5653, next state changed: 4
      changed u_block_realigner.channel[0..3].start_pending$_DFF_P_/D
    new cells: 16
    cells added: 16     (AO32x1, OA211x2, OR5x1, INVx1 in each channel)
    cells removed: 16   (AO32x1, OA211x2, INVx1, AND5x1 in each channel)
    nets created: 12, nets routed again: 74
    detailed route: 0 markers
    route_eco round 1: 0 endpoints fail hold
    final    setup WNS     43.9 ps  TNS        0.0 ps  (slow)
    final    hold  WNS     11.0 ps  TNS        0.0 ps  (fast)

The sign-off command counts 78 nets rerouted. A comparison of the NETS
sections of the two final DEFs (not a project script) gives the same total:
12 nets are new, 12 are gone, 50 changed both pins and wiring, and 4 kept
their pins and were rerouted beside the others (u_block_realigner._0818_
and _0917_, net4981 and net2139). No clock net is among them. Edit, repair and finish took
8, 17 and 21 s. Equivalence proved the ECO's routed netlist equal to the
patched RTL (verdict EQUIVALENT, exit 0).

4 Arrivals against release 1.1
==============================

``make eco-arrivals`` timed release 1.1's final top and the ECO's, both on
their sign-off extraction, in func and shift at SS and FF, and compared
every register's and SRAM clock pin's arrival (core_clk in func, scan_clk in
shift) and every endpoint's slack. From ``build/dawlish_top_eco/arrivals.rpt``,
in ps::

    mode, corner   clock pins  moved  largest move, ps  setup start  setup ECO  hold start  hold ECO  slack moved
    func_SS              1825   1694              0.60        45.38      45.39       33.68     33.78         2758
    func_FF              1825   1438              0.41       271.64     271.42       10.85     11.01         3279
    shift_SS             1817   1438              0.58       818.57     818.57       22.82     23.00         2806
    shift_FF             1817   1438              0.40      1002.65    1002.65       10.85     11.01         2759

A pin or endpoint counts as moved beyond 0.05 ps. Every clock pin of one
build has its arrival in the other, and no late arrival came earlier by more
than 0.02 ps. The 1,438 pins below one core_clk trunk,
``clknet_2_0__f__1523_``, which gained 0.195 fF from a rerouted neighbour,
moved in every mode and corner: by 0.2 to 0.6 ps at SS, and at FF 389 of
them by 0.2 to 0.41 ps. At func SS, 256 more pins moved by 0.05 to 0.2 ps.
No endpoint fails in any mode or corner, the worst hold improved by 0.10 to
0.18 ps, and the routed repair stage found nothing to repair. The ECO's
start_pending paths lost setup at SS, from 331 to 302 to 322 ps, against a
period of 1,176 ps.

5 Own checks and hand-off
=========================

``make -k eco-checks`` on the ECO's hand-off and the unchanged partition::

    PASS setup.func.SS.core_clk    WNS   27.2 ps    0 of 54779 endpoints failing
    PASS hold.func.SS.core_clk     WNS   37.2 ps    0 of 54751 endpoints failing
    PASS clock.SS.insertion        378.5 ps, at most 595 ps
    PASS clock.SS.skew             81.2 ps, at most 100 ps
    PASS setup.func.FF.core_clk    WNS  267.6 ps
    PASS hold.func.FF.core_clk     WNS   11.0 ps    0 of 54751 endpoints failing
    PASS hold.shift.SS.scan_clk    WNS   37.2 ps    0 of 59344 endpoints failing
    PASS hold.shift.FF.scan_clk    WNS   11.0 ps    0 of 59344 endpoints failing
    PASS lane0..3.clock            101.7 ps from fclkN to the latest capture flop, at most 150 ps
    PASS lane0..3.spread           22.4, 14.8, 15.9 and 41.9 ps, at most 60 ps
    PASS scan.dawlish_top          scan shift, 18 chains, 3287 cycles
    PASS xprop                     four-state reset runs, synthesized and routed, both seeds
    PASS slvt.dawlish_top          0.0 % SLVT (0 of 11454 cells), at most 32 %
    PASS ir.total                  1.282 % of the supply, at most 3.0 %
    PASS manifest: 19 of 19 views, 0 failures

Against release 1.1 (``make -k checks`` in the same run) flat setup at SS
rose from 26.0 to 27.2 ps and hold at FF from 10.9 to 11.0 ps in both
modes; skew fell from 81.6 to 81.2 ps. Insertion, the lanes and the drop
are unchanged. ``make eco-bench-fault``, part of ``eco-checks``, ran the two tests with
new cases on the patched RTL and on three faulty copies (seed 1)::

    PASS bench.patched.bubbles         bench verdict PASS
    PASS bench.patched.backpressure    bench verdict PASS
    FAIL bench.frozen.bubbles          'BENCH FAIL: 3 errors'
         only 0 of 2 eq blocks in 1024 cycles (three times)
    FAIL bench.frozen.backpressure     'BENCH FAIL: 4 errors'
         131 cycles of eq_ready low at skew 120: node 0 counts 0 drops ...
    PASS eco_bench.frozen              the new tests fail on this faulty copy, as intended
    FAIL bench.window119.bubbles       'BENCH FAIL: 2 errors'
    FAIL bench.window119.backpressure  'BENCH FAIL: 4 errors'
    PASS eco_bench.window119           the new tests fail on this faulty copy, as intended
    FAIL bench.window121.bubbles       'BENCH FAIL: 7 errors'
         eq block 30 follows block 11 without a drop ...
    PASS bench.window121.backpressure  bench verdict PASS
    PASS eco_bench.window121           the new tests fail on this faulty copy, as intended

The ECO's fault checks failed as intended: the cone
comparison of the frozen netlist with itself stopped with "no register's
next state differs", and the slack comparison on a table with one hold miss
reported "1 endpoints fail hold". ``make eco-check-floorplan``, run after
the sign-off in the same build, failed on its one known item,
``utilization.start`` at 26.3 % against 52 %, and passed the others.

``make handoff-eco`` wrote and read back all 19 views into
``build/handoff_eco/``. Its manifest reads "Built from commit 05794d8 with
uncommitted changes": the one change was ``runs/signoff.csv``, which the
sign-off runs of this command had written.

6 Against release 1.1
=====================

The figures that moved are given in the following table (release 1.1 from
run 21, equal to this run's build of it).

====================================  =============  =============
Figure                                Release 1.1    Release 1.2
====================================  =============  =============
Top cells (flow, final)               11,454         11,454
Top cells (synthesized, sign-off)     5,591          5,555
Top cell area, um2                    1,555.8        1,555.8
Top wire length, um                   300,585        300,660
Top power, mW                         91.084         91.086
Top setup, func SS, ps                +51.5          +51.4
Top hold, func FF / shift FF, ps      +10.8, +10.3   +11.0, +10.4
Flat setup, SS, ps                    +26.0          +27.2
Flat hold, FF, func and shift, ps     +10.9, +10.9   +11.0, +11.0
Flat core_clk skew, SS, ps            81.6           81.2
Flat core_clk insertion, SS, ps       378.5          378.5
Top port skew, SS, ps                 38.6           38.8
====================================  =============  =============

The ECO's picture is ``doc/img/dawlish_top_eco.png``, drawn from this run's
final layout. It differs from release 1.1's in 7,279 of its 145,408 pixels,
spread thinly over the logic strip, and shows no change that can be seen at
its scale.
