.. ===========================================================================
.. 41_slvt_check_run.rst : the whole sign-off with the SLVT count
.. ===========================================================================

=====================================================================
Run 41: every level signed off again, with the SLVT count
=====================================================================

1 Run
=====

Commit df3a582 was cloned into an empty folder, with an empty build folder,
and judged by one command (70 min 5 s on 15 cores, exit 2)::

    make signoff SIGNOFF_ARGS=--record

The run rebuilt all six levels from the RTL, ran the sign-off command on
each in turn with every group, the function groups (lock, design, bench,
coverage, mutants, gatesim) included, on the final testbench, built the
four hand-offs, ran every own check, the four tops' floorplan checks and
``make fifo-crossings``. Two own checks failed, the SLVT counts of the
1 GHz top and of its metal-only ECO, which are listed misses (run 40)::

    FAIL slvt_cells.dawlish_top_fast           841 SLVT cells, under 557
    make[1]: *** [fast/fast.mk:613: fast-slvt-cells] Error 1
    PASS fast_slvt_cells_fault  the count fails on the top with every RVT cell as SLVT, as intended
    FAIL slvt_cells.dawlish_top_fast_eco       841 SLVT cells, under 557
    make[1]: *** [fast/eco/eco.mk:250: fast-eco-slvt-cells] Error 1

Every other step passed. ``runs/signoff.csv``, which the run wrote, equals
run 38's. The final DEFs of all six levels equal those of a build of
b58d580 on the same machine, headers aside, and every figure below equals
run 38's. The pictures in ``doc/img`` equal this run's.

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
tops (45,417 um2 against 40,000) and the metal-only ECO's layer/M1
'tool:' row, which was tried again here and still reads the 158 new V1
vias as M1 changes::

    OPEN  frozen       10 of 11 items passed, 59 s
            fail layer/M1: 158 changes: _0118_ (VIA12 new at 37.233 113.553), ...

3 Figures
=========

From the sign-off figures: setup at SS and hold at FF, in ps, +56.8 and
+13.1 (dawlish_channel), +41.6 and +8.0 (dawlish_top), +41.6 and +8.0
(dawlish_top_eco), +32.8 and +12.5 (dawlish_channel_fast), +18.7 and +2.4
(dawlish_top_fast), +18.1 and +2.1 (dawlish_top_fast_eco); cell area
1,652.4 um2 and power at TT 107.57 mW (base) and 107.58 mW (ECO) at the
1 GHz top. core_clk insertion at SS flat 407.4 ps at 850 MHz, 407.6 and
408.3 ps at 1 GHz.

4 Mutants
=========

The four tops keep survivors 95 and 103 alone. Release 1.1's partition
keeps 4, 29 and 96; the 1 GHz partition's draw leaves 3 beside them::

    note: survivor 3 (all): .../fast/src/rtl/channel/sample_aligner.v:114: bit 0 of a constant inverted in 'pending_update > 6'sd7', in the logic of u_sample_aligner.pending_next (Yosys's $gt, pin B, bit 0 of 4)

Survivor 3 was not analysed and no test kills it yet.
