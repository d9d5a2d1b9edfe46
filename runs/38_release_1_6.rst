.. ===========================================================================
.. 38_release_1_6.rst : the release 1.6 run
.. ===========================================================================

====================================================================
Run 38: release 1.6, the mended channel in every level
====================================================================

1 Run
=====

Commit 369148b was cloned into an empty folder, with an empty build folder,
and judged by one command (58 min 29 s on 15 cores, exit 0)::

    make signoff SIGNOFF_ARGS=--record

The run rebuilt all six levels from the RTL, ran the sign-off command on
each in turn, built the four hand-offs, ran every own check, the four tops'
floorplan checks and ``make fifo-crossings``. ``runs/signoff.csv`` is the
record that it wrote, and equals run 37's. The final DEFs of all six levels
equal run 36's, headers aside. The pictures in ``doc/img`` are this run's.
The hand-off manifests' paragraph on what each release's views are of was
corrected after the run (commit 27c2c1d), and those hand-offs were built
again (section 5).

2 Verdicts
==========

::

    SIGNOFF PASS dawlish_channel: 27 passed
    SIGNOFF OPEN dawlish_top (not signed off): 28 passed; open: goals
    SIGNOFF OPEN dawlish_top_eco (not signed off): 29 passed; open: goals
    SIGNOFF PASS dawlish_channel_fast: 27 passed
    SIGNOFF OPEN dawlish_top_fast (not signed off): 28 passed; open: goals
    SIGNOFF OPEN dawlish_top_fast_eco (not signed off): 28 passed; open: frozen, goals

Each open item has its row in ``signoff/pending``: die_area_um2 at the four
tops and the metal-only ECO's layer/M1 'tool:' row. From the metal-only
ECO's report::

    OPEN  frozen       10 of 11 items passed, 61 s
            fail layer/M1: 158 changes: _0118_ (VIA12 new at 37.233 113.553), ...
    PASS  mutants      2 of 2 items passed, 456 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        6 of 7 items passed, 0 s

The ECO's goals hold: no cell added, removed, resized or moved, and 176
nets rerouted against at most 178.

3 Figures
=========

Worst slack in ps at sign-off (release 1.5, run 35, in brackets):

====================  =========================  ===========================  ===========================
Level                 Setup func SS / TT / FF    Hold func SS / TT / FF       Hold shift SS / TT / FF
====================  =========================  ===========================  ===========================
dawlish_channel       +56.8 / +328.0 / +348.8    +36.8 / +22.8 / +13.1        +36.8 / +22.8 / +13.1
dawlish_top           +41.6 / +188.0 / +265.3    +34.6 / +20.8 / +10.5        +24.3 / +16.7 / +8.0
dawlish_top_eco       +41.6 / +188.0 / +265.3    +34.6 / +20.8 / +10.5        +24.3 / +16.7 / +8.0
dawlish_channel_fast  +32.8 / +264.4 / +286.5    +35.9 / +20.7 / +13.2        +35.9 / +20.7 / +12.5
dawlish_top_fast      +18.7 / +152.5 / +210.1    +31.6 / +14.0 / +2.4 (+2.6)  +18.5 / +18.9 / +5.8 (+3.5)
dawlish_top_fast_eco  +18.1 / +151.5 / +209.4    +31.6 / +14.0 / +2.1 (+2.5)  +18.5 / +18.9 / +6.9 (+3.6)
====================  =========================  ===========================  ===========================

Flat timing (own checks, SS setup and FF hold, ps): release 1.1 +23.1 and
+10.6 (shift +10.6), release 1.2 +22.9 and +10.6, the 1 GHz base +4.7 and
+3.2 (shift +6.3), the metal-only ECO +3.7 and +2.9 (shift +7.0). core_clk
insertion 407.4 ps and skew 75.9 ps at 850 MHz, 407.6 to 408.3 ps and
77.6 ps at 1 GHz. Forwarded clocks 103.6 ps (spread up to 28.7 ps) at
850 MHz and 94.1 ps (6.5 ps) at 1 GHz. Summed drop 1.276 % and 1.504 %.

``make fifo-crossings``, both ways at SS: 478.3 ps against 1,176 ps in
release 1.1's partition and 453.9 ps against 1,000 ps in the 1 GHz one;
each way stays under half a period (run 36 gives every corner).

4 Mutants
=========

The four tops keep survivors 95 and 103 alone, as in release 1.4;
survivor 21 of runs 36 and 37 is caught by ``test=loop_bound``. The
partitions' own draw leaves four survivors, which no earlier record
lists::

    note: survivor 4 (all): rtl/channel/tracking_loop.v:168: u_acquisition_control.advance stuck at 1 in 'advance && tracked', in the logic of u_tracking_loop.rx_block_start
    note: survivor 29 (all): rtl/channel/sample_aligner.v:158: bit 4 of a constant inverted in 'if (!reset_n) begin', in the logic of u_sample_aligner.pair_position
    note: survivor 33 (all): rtl/channel/lane_fifo.v:219: bit 1 of a constant inverted in 'if (!read_running) begin', in the logic of u_lane_fifo.read_gray
    note: survivor 96 (control): rtl/channel/sample_aligner.v:131: u_sample_aligner.build stuck at 1 as the condition of 'held0 <= held1;', in the logic of u_sample_aligner.held0

The bars hold at both partitions (mutants PASS). Survivor 33 gets a case
of its own in run 39; the design review gives why 4, 29 and 96 change no
port.

5 Not run
=========

The three hand-offs whose manifest paragraph was corrected were rebuilt in
the run's build folder at commit 8f714b5 (``make handoff-eco handoff-fast
handoff-fast-eco``, exit 0, 19 of 19 views read back in each), and not
judged again otherwise. No DEF of release 1.5 was compared, since run 35's build was not
on this machine; run 35's figures come from the committed record.
