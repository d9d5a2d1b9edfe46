.. ===========================================================================
.. 30_release_1_4.rst : the release 1.4 run
.. ===========================================================================

===================================================================
Run 30: release 1.4, the 1 GHz top's hold repair and Vt recovered
===================================================================

1 Run
=====

Commit 8e8676e was cloned into an empty folder, with an empty build folder,
and judged by one command (81 min 0 s on 15 cores, exit 0)::

    make signoff SIGNOFF_ARGS=--record

The run rebuilt release 1.1's partition and top from the RTL, release
1.2's ECO, and both levels of the 1 GHz grade (synthesis, equivalence,
layout, views, GDS and pictures), ran the sign-off command on the five
levels in turn, built the three hand-offs, ran every own check of releases
1.1, 1.2 and the grade, and then the three tops' floorplan checks.
``runs/signoff.csv`` is the record that it wrote: only the 1 GHz top's rows
changed (cell area 1,520.5 to 1,456.5 um2, setup 0.07096 to 0.012966 ns,
hold 0.004111 to 0.000191 ns, power 106.38 to 106.308 mW, wire length
279,738 to 296,533 um).

The final DEFs of release 1.1's partition and top, of the ECO and of the
1 GHz partition equal run 27's, from the die area on. The 1 GHz top's equals
run 29's try 5, and its picture (``doc/img/dawlish_top_fast.png``) is this
run's.

A first whole run, of commit 24abfd5, ended with exit 2 after 100 min: its
five verdicts were these, but make ran recipes with -e, so the tops'
floorplan checks stopped before their judgement, and the 1 GHz hand-off's
release line held apostrophes inside the shell's quotes, so
``handoff-fast`` and the grade's own checks on it did not run. Both were
mended (af72347, 8e8676e), their targets were seen to pass in that run's
build, and this run is the whole command again.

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

The 1 GHz top's report, excerpt::

    PASS  slack        39 of 39 items passed, 75 s
    PASS  clocks       13 of 13 items passed, 219 s
    PASS  power        8 of 8 items passed, 279 s
    PASS  ir           2 of 2 items passed, 470 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 45417 (at most 40000) [open: the 1 GHz top keeps release
            1.1's die, ...]
    figures: cell_area_um2=1456.5 wire_length_um=2.9653e+05 power_mw=106.31 period_ns=1
        setup_slack_ns=0.012966 hold_slack_ns=0.000191

    port_skew/func/SS/core_clk pass 0.046964 ns (at most 0.05),
        u_pass_through.stage_data[11]$_DFF_P_/CLK at 0.3006, mean 0.3476
    port_skew/func/TT/core_clk pass 0.044963 ns (at most 0.05)
    port_skew/func/FF/core_clk pass 0.043345 ns (at most 0.05)
    slew/func/TT pass 50.079 ps (at most 60), u_output_buffer.eq_data[30]$_DFFE_PP_/CLK
    drop/VDD pass 1.2801 % (at most 2.25), 8.96 mV at u_sram7.u_macro
    drop/VSS pass 1.1659 % (at most 2.25), 8.16 mV at u_sram0.u_macro

Worst slack of the 1 GHz top by mode and corner, ps (release 1.3, run 27,
in brackets): setup func SS/TT/FF +13.0/+155.2/+221.1 (+71.0/+172.3/+228.3),
shift +779.6/+865.0/+905.0; hold func SS/TT/FF +30.7/+15.7/+0.2
(+37.8/+22.2/+12.8), shift +11.6/+8.5/+1.5 (+25.0/+14.7/+4.1). Power at TT
106.308 mW, of which 97.295 mW in the partitions and SRAMs, so 9.013 mW in
the top's own logic (release 1.3: 106.380 and 9.085 mW). The 1 GHz
partition's figures are run 27's.

The lock check was not applicable in the clean checkout; ``signoff
lock`` in the working repository passed (section 4). ``signoff run
--release`` was not run, since the tops are OPEN.

3 Own checks
============

``make fast-checks`` passed every target; from the run's log:

Hold causes (``make fast-hold-causes``)::

    stage         group                   cells
    route         other                      40
    route         realigner_capture          37
    route         partition_input             8
    route         pass_through_first          4
    route         scan_hop                    1
    route_eco     other                       8
    route_eco     partition_input             4

    Cells made faster by setup repair on the shortest paths of repaired endpoints: 3

Hold margin (``make fast-hold-margin``)::

    repaired endpoints 81; loss from repair to the final layout: largest 0.0 ps,
        median -3.8 ps, least -15.9 ps
    least final slack of a repaired endpoint: 3.1 ps
    margin: 0 ps

Port registers' clock (``make fast-port-clock``)::

    port_clock SS ... port registers 683  most ahead -46.8 ps (u_pass_through.stage_data[11]...)
    port_clock TT ... port registers 683  most ahead -44.9 ps
    port_clock FF ... port registers 683  most ahead -43.3 ps

(sign-off: 47.0, 45.0 and 43.3 ps; the session's reference differs from
sign-off's by 0.1 to 0.3 ps).

Hold cells by group beside release 1.1's top (``make fast-hold-groups``)::

    final  all                       271    102
    final  realigner_capture         106     37
    final  partition_input            80     12
    final  other                      37     48
    final  scan_hop                   29      1
    final  pass_through_first          8      4
    final  sram_write                  8      0

Leakage at TT (``make fast-leakage``)::

    leakage dawlish_channel_fast      0.0090 mW at TT, 41414 instances; own cells 0.0090 mW
    leakage dawlish_top_fast          1.0379 mW at TT, 46127 instances; own cells 0.0067 mW

Threshold voltage (``make fast-slvt``)::

    PASS slvt.dawlish_top_fast                   3.0 % SLVT (307 of 10332 cells), at most 32 %

Flat timing of the 1 GHz top with its four partitions, ps (release 1.3,
run 27, in brackets)::

    setup, func SS, core_clk               +9.1   (+30.1)
    hold, func FF, core_clk                +0.9   (+12.8)
    hold, shift SS / FF, scan_clk          +38.6 / +7.8   (+36.8 / +7.6)
    core_clk insertion / skew, SS          374.8 / 73.9   (359.5 / 59.8)
    eq_ready setup SS / hold FF            +102.7 / +7.5  (+101.3 / +18.5)
    tx_in setup SS / hold FF               +59.4 / +13.9  (+53.0 / +23.4)
    eq_data setup SS / hold FF             +99.1 / +69.4  (+146.2 / +50.8)
    forwarded clock, every lane            95.0           (95.0)
    data-minus-clock spread, lanes 0-3     9.1, 37.8, 42.2, 23.5   (18.0 worst)
    static drop summed                     1.497 %        (1.494 %)

Also passed: the hand-off's 19 views read back (``PASS manifest: 19 of 19
views``), scan shift and the four-state runs on the grade's netlists, the
bench at 1.000 ns on both synthesized netlists, the fault runs of each own
check, and every check of releases 1.1 and 1.2. The three tops' floorplan
checks::

    PASS build/dawlish_top/check.log: 15 of 16 items passed, the rest open in signoff/pending
    PASS build/dawlish_top_eco/check.log: 15 of 16 items passed, the rest open in signoff/pending
    PASS build/dawlish_top_fast/check.log: 15 of 16 items passed, the rest open in signoff/pending

each failing utilization.start alone (26.3 % against 52 %), and the
judgement failing on the copy with one more item failed, as intended.

The lane spread rose at lane 2 because release 1.3's top padded three of
its bits for hold at the partition's pins, which this layout does not need:
the top's own share of lane 2 now spreads 2.5 ps (release 1.3: 30.1 ps,
``lane_clock.rpt``), and the partition's own spread shows.

4 Lock and CI
=============

``rsync --dry-run`` of the locked files found no difference of content
(modification times alone), and ``signoff lock`` in the working repository
passed (LOCK PASS: 0 of 11 locked files missing or changed). CI
(``.ci/run`` on a clean clone with an empty HOME): commit eed7025, 21 passed
and 0 failed in 12 min 16 s; commit f668713, 21 passed and 0 failed in
11 min 14 s.
