.. ===========================================================================
.. 36_channel_mend.rst : the mended channel on the working build
.. ===========================================================================

================================================================
Run 36: release 1.6's mended channel, built and judged by stages
================================================================

1 Run
=====

The change was built in a working folder of its own, from commit 32a2ffd
with the RTL mend, the crossing bound and the CI step on top, with an
empty build folder: ``make all`` (13 min 45 s on 15 cores), the sign-off
command on each level in turn, the hand-offs and the own checks, and
``make fast-stage-cells``. The testbench cases were run on the RTL before
and after the mend. The figures below are this run's; run 38 reproduces
the layouts.

2 Testbench on the RTL before and after
=======================================

The new cases of ``test=loop_bound`` (a capture sweep around four changes
of state) and ``test=bubbles`` (the weak-limit exit on four lanes of their
own gaps) were run on commit 32a2ffd's RTL, where they must fail, and on
the mended RTL, where they must pass. On release 1.1's top before the mend
``test=loop_bound`` failed 29 times and ``test=bubbles`` 24 times; the
other ten runs passed. Excerpts::

    BENCH FAIL: 4163892 channel 0 STATE 00000005: state 1 with rx_locked 1
    BENCH FAIL: 6083124 channel 0 STATE 00000003: state 3 with rx_locked 0
    BENCH FAIL: 7052148 channel 0 STATE 00000047: TRACK with 4 weak blocks, limit 4
    BENCH FAIL: 11191668 channel 0 STATE 00000045: state 1 with rx_locked 1
    BENCH FAIL: 31549300 X = 1: channel 2 status 00000017 000005de 00000000 00020001, channel 0 00000041 000005de 00000000 00010001

At X = 1, channels 0 and 1 stayed in SEARCH while channels 2 and 3
locked. Release 1.5's ECO top before the mend failed alike. On the mended
RTL all twelve runs pass on the four tops' benches (sign-off's design and
bench groups), ``make fast-bench-neutral`` prints release 1.2's lines, and
``make eco-bench-fault`` and ``make fast-eco-bench-fault`` still catch
every faulty copy. The twelve runs take 3.2 to 3.3 s of simulation at
1.176 ns against 2.1 to 2.4 s before; ``test=loop_bound`` grows from 3,051
to 15,375 core cycles and ``test=bubbles`` from 8,959 to 26,830.

3 The crossing bound
====================

The first bound named only the synchronizer flops as its endpoints, and
also caught scan_en's path into them with its 6,000 ps shift-mode input
delay. The partition's flow read it as a setup miss::

    final    setup WNS  -5924.9 ps  TNS  -106338.3 ps  (slow)

Each bound now starts at the launching clock (``-from [get_clocks fclk]``
and ``-from [get_clocks core_clk]``) and holds exactly the ten pointer and
alive-flag paths. ``make fifo-crossings`` on the routed partitions, in ps:

====================  ======  =========  ========  =========  ======
Level                 Corner  Write way  Read way  Both ways  Period
====================  ======  =========  ========  =========  ======
dawlish_channel       SS      242.7      235.6     478.3      1,176
dawlish_channel       TT      157.1      152.7     309.9      1,176
dawlish_channel       FF      113.4      109.7     223.2      1,176
dawlish_channel_fast  SS      206.5      247.4     453.9      1,000
dawlish_channel_fast  TT      133.9      163.4     297.3      1,000
dawlish_channel_fast  FF      97.6       119.8     217.4      1,000
====================  ======  =========  ========  =========  ======

Each way stays under its bound of half a period (588 and 500 ps), and both
ways together under one period, as the depth derivation needs.

4 The 1 GHz top and its metal-only ECO
======================================

Laid out with the new partition views and the hold margin of release 1.5
(0 ps), the base ended with +0.33 ps of hold at
u_block_realigner.rx_data_q[126] at FF, and the ECO's arrival comparison
failed::

    func_FF              1857   1853              0.81       210.35     209.64        0.33     -0.02         2955
    func_FF: 1 endpoints fail hold, worst u_block_realigner.rx_data_q[126]$_DFF_P_/D -0.02 ps

The ECO moves clock arrivals by up to 1.31 ps, so the base now keeps 2 ps
of hold margin (``flow/dawlish_top_fast/setup.tcl``). The comparison then
passes: hold at FF +2.45 ps on the base and +2.14 ps on the ECO, for 24
more hold cells; the ECO again reroutes 176 nets on 91 spares.

The base's cells by stage (``make fast-stage-cells``; release 1.5, run 35,
in brackets):

================  ================  ==============================================
Stage             Cells             Added
================  ================  ==============================================
place             9,068 (9,067)     2,740 (2,739)
tree              9,229 (9,233)     161 clock buffers (166)
clock             10,312 (10,310)   1,120, of them 1,070 setup rebuffer (1,107)
global_route      12,249 (10,310)   1,962, of them 1,954 setup rebuffer (0)
route             12,512 (10,819)   263 hold (339 setup rebuffer, 170 hold)
route_eco         12,514 (10,819)   2 hold (0)
================  ================  ==============================================

The global routes were timed before repair on both placements, from each
clock stage's database. tx_out_data[95] reads -89.3 ps here against
-53.1 ps in release 1.5's: its register's output net carries 27.3 fF
against 23.1 fF and its reference register is clocked 10.7 ps earlier.
Sizing left it 56 ps short, and repair then buffered the near-critical tx
and eq paths; of the 3,014 rebuffer cells in the final layout, 591 stand
in u_pass_through's paths, 499 in u_output_buffer's and 285 behind input
buffers. The pass-through's output registers stand far from their pins in
both placements; placing them by their pins is left for a later layout.

5 Floorplan check of the ECOs
=============================

The floorplan checks of both ECOs' routed databases failed chain 16::

    FAIL chain.16               1162 flops on {core_clk}, from scan_in[16] to nothing, last u_output_buffer.eq_data\[151\]$_DFFE_PP_

eq_data[151]'s output, which also feeds the next scan input, passes nine
buffers and inverters before u_pass_through.stage_data[232]'s scan input,
and the check's trace stopped at eight. It now goes 64 deep; all four tops'
checks then fail only utilization.start, which has its rows. The sign-off
command's scan items and the own scan shift check had passed every chain.

6 Sign-off by level
===================

Before the testbench cases were merged, each level was judged by hand on
this build: every check passed but record, whose figures the new layouts
changed, levels at the tops, which follows the partitions' record, and the
die-area goals and the ECO's layer/M1 'tool:' row. The mutation check at
the four tops reported a new survivor::

    note: survivor 21 (all): rtl/channel/dawlish_channel.v:347: u_channel3.channel_state[1] stuck at 1 in 'channel_state == 2'd3', in the logic of u_channel3.u_guard_timing_detector.tracking

It survived the new cases as well (run 37) and gets its own case (run 38,
R62).

7 Not run
=========

The gate-level benches of the new cases ran only inside the sign-off
command's gatesim group. The capture sweep's start offsets were measured
on this RTL and were not derived.
