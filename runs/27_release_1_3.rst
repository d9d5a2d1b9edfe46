.. ===========================================================================
.. 27_release_1_3.rst : the release 1.3 run, the frozen levels and the grade
.. ===========================================================================

======================================================
Run 27: release 1.3, the frozen levels and the grade
======================================================

1 Run
=====

Commit 325aa01 was cloned into an empty folder, with an empty build folder,
and judged by one command (104 min 28 s on 15 cores, exit 0)::

    make signoff SIGNOFF_ARGS=--record

The run rebuilt release 1.1's partition and top from the RTL, release
1.2's ECO on that top, and both levels of the 1 GHz grade (synthesis,
equivalence, layout, views, GDS and pictures), ran the sign-off command on
the five levels in turn, built the three hand-offs and ran every own check
of release 1.1, release 1.2 and the grade. ``runs/signoff.csv`` is the
record that it wrote: the rows of the three 850 MHz levels equal run 23's,
and the grade's rows equal runs 25 and 26's.

The final DEFs of release 1.1's partition and top and of the ECO equal run
23's, and those of both fast levels equal the working build's of runs 25
and 26, headers aside. The pictures of both fast levels equal those in
``doc/img``.

2 Verdicts
==========

The sign-off command's summary lines::

    SIGNOFF PASS dawlish_channel: 26 passed; not applicable: lock, frozen, macros, antenna,
        rebuilt, levels, faults, record
    SIGNOFF OPEN dawlish_top (not signed off): 27 passed; open: goals; not applicable:
        lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN dawlish_top_eco (not signed off): 28 passed; open: goals; not applicable:
        lock, antenna, rebuilt, faults, record
    SIGNOFF PASS dawlish_channel_fast: 26 passed; not applicable: lock, frozen, macros,
        antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dawlish_top_fast (not signed off): 27 passed; open: goals; not applicable:
        lock, frozen, antenna, rebuilt, faults, record

The record check was not applicable on the fast levels because commit
325aa01's ``runs/signoff.csv`` had no rows for them yet; this run wrote
them, with the figures of runs 25 and 26 to the digit. The lock check was
not applicable in the clean checkout.

Figures of the grade, from the run's reports::

    dawlish_channel_fast: setup_slack_ns=0.031084 hold_slack_ns=0.011464 power_mw=8.6017
        cell_area_um2=4014.7 synth_cells=19097 die_area_um2=5977.3
    dawlish_top_fast: setup_slack_ns=0.07096 hold_slack_ns=0.004111 power_mw=106.38
        cell_area_um2=1520.5 synth_cells=5603 die_area_um2=45417

The worst slacks by mode and corner are those of runs 25 and 26.

3 Own checks of the grade
=========================

``make fast-checks`` passed every target. From the run's log, the flat
timing of the 1 GHz top with its four partitions beside release 1.2's
(the ECO top with release 1.1's partitions, same run), in ps::

    check                                  release 1.3    release 1.2
    setup, func SS, core_clk               +30.1          +27.2
    hold, func FF, core_clk                +12.8          +11.0
    hold, shift SS / FF, scan_clk          +36.8 / +7.6   +37.2 / +11.0
    core_clk insertion / skew, SS          359.5 / 59.8   378.5 / 81.2
    eq_ready setup SS / hold FF            +101.3 / +18.5 +27.2 / +19.4
    tx_in setup SS / hold FF               +53.0 / +23.4  +55.8 / +19.7
    eq_data setup SS / hold FF             +146.2 / +50.8 +241.1 / +56.1
    forwarded clock, worst lane            95.0           101.7
    data-minus-clock spread, worst lane    18.0           41.9
    static drop summed                     1.494 %        1.282 %

Also passed: scan shift on all 18 chains and the four-state runs on the
grade's synthesized and routed netlists, the hand-off's 19 views read back
and its read fault, the abstract comparison and its fault, the SLVT count
(2.3 and 5.4 %) and its fault, the synthesized area and its fault, the
bench at 1.176 ns against release 1.2's (12 of 12), the bench on both
synthesized netlists (12 of 12), and the bench's faulty copies (6 of 6 and
the neutrality fault). ``make fast-leakage``::

    leakage dawlish_channel           0.0058 mW at TT, 40857 instances
    leakage dawlish_top_eco           1.0354 mW at TT, 46410 instances
    leakage dawlish_channel_fast      0.0090 mW at TT, 41414 instances
    leakage dawlish_top_fast          1.0448 mW at TT, 44826 instances

``make fast-hold-groups``, the top's hold repair cells::

    final  all                       271   1237
    final  pass_through_first          8    469

The top's floorplan check (``make fast-check-floorplan-top``) is not part
of ``make signoff``, since it fails on the start utilization that
``signoff/pending`` lists; run 26 gives its lines.

4 CI
====

``.ci/run`` on a clean clone of commit 08ff0a6, with an empty HOME, passed
21 steps and failed none in 11 min 44 s, with the four function runs side
by side. The commits after it change the leakage target, the counting in
``scripts/ci.sh`` and documents.
