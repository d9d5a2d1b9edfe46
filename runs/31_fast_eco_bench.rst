.. ===========================================================================
.. 31_fast_eco_bench.rst : the ECO's testbench for REALIGN bit 6
.. ===========================================================================

==============================================================
Run 31: the 1 GHz top's ECO testbench for REALIGN bit 6
==============================================================

1 Model and bench
=================

Release 1.5 adds WINDOW_EXPIRED (REALIGN bit 6) in ``fast/eco/rtl.patch``.
The reference model gains a cycle model of the bit (``fast/eco/model.patch``)
and the testbench feeds it from the lanes and checks bit 6 of every node 0
snapshot against it (``fast/eco/tb.patch``, commits 377d080 and 3e322dd).
The bench cannot see the realigner's input, so each block start is timed
from the pins. A start reaches the realigner 21 core cycles after its first
word is on the pins, or later by each gap within its next 14 words, since
the channel's pipeline moves on valid pairs. Both figures were read from a
scratch copy of the bench that compared the model's starts with the
realigner's on every cycle of test=workload and test=bubbles, with gaps
placed 6 to 20 words after a start.

A lock loss is placed by the channel model, which leads the realigner by up
to 40 cycles, and a drop ends READ through a fill of up to 300 cycles.
Inside either span the model keeps an expiry as possible only, and a
snapshot that may hold one is reported as not predicted instead of checked.
On the patched RTL one snapshot in the twelve runs was not predicted (in
test=backpressure, after the drop beyond the budget); it read 0.

The new cases stand inside existing tests, because the bench already has
the twelve runs that the sign-off command allows. Each checks the outcome
that the definition gives, as well as the model, and is listed in the
following table.

==============  ==========================================================  ========
Test            Case                                                        Bit 6
==============  ==========================================================  ========
workload        whole workload in READ, every start ageing out               0
bubbles         skew 121 after a snapshot, lane 2 lagging (phases 0.0936     1
                and 0.706)
bubbles         skew 120 after a snapshot, lane 2 lagging; lane 0's age      0
                reaches the window in the match cycle
bubbles         skew 119 after a snapshot, lane 2 lagging (119.6 on pins)    0
bubbles         skew 120 after a snapshot, lane 0 lagging (119.4 on pins)    0
bubbles         lane 2's reset alone ends expiries at skew 121: first        1, 0
                snapshot, read in the first ring cycle after its answer,
                then a second one whose in-flight read returns 0
core_reset      uncaptured expiries, core reset, channel 3 locking three     0
                blocks after the others, new snapshot
core_reset      channel 3 locks 14 cycles before its first start, 128        0
                cycles behind channel 0, while the starts of channels 0
                to 2 age out
ring_reset      REALIGN before any snapshot of node 0, with expiries         0
                pending
ring_reset      ring reset between capture and answer, then a new            0
                snapshot (the expiry is lost)
==============  ==========================================================  ========

The snapshot of the skew 119 and 120 cases is taken 20 cycles after the
leading lane's first start after the shift is on the pins, so its capture
falls after the last expiry at the old skew and before the match. In the
ring reset case the capture came 11 core cycles after the ring cycle in
which node 0 took the SNAPSHOT frame, the answer would have come four ring
cycles after it, and the reset was asserted 2.4 ring cycles after it. The
order was seen on the simulator in the scratch copy. From outside, a reset
after the answer would read alike. With the reset one ring cycle earlier,
after node 0 had sent the request but before the capture, the capture still
came and cleared the bit, so the expiry was lost as well. Two ring cycles
earlier, before the request left node 0, the next snapshot read 1 and the
case failed.

2 Results on the patched RTL
============================

The sign-off command's bench check ran on ``designs/dawlish_top_fast_eco.json``
at 1.000 ns, from a configuration made for this run outside the repository
from the grade's, with its design file replaced. All twelve runs passed::

    PASS  design       14 of 14 items passed, 15 s
    PASS  bench        21 of 21 items passed, 59 s
    figures: bench_samples_per_cycle=8

The runs took 4.95 s of simulation together, against 5.81 s for the
grade's bench in the same session (the grade's configuration), so well
under the 40 s bar. The times and cycle counts per run are given in the
following table, with the model's certain expiries.

============  ==========  ===========  ==========  ========
Test          Seconds     Core cycles  Expiries    Result
============  ==========  ===========  ==========  ========
workload      0.237       7,263        0           PASS
frequency     0.245       7,703        0           PASS
drift         0.356       7,607        0           PASS
core_reset    0.310       17,952       18          PASS
lane_reset    0.325       9,047        0           PASS
ring_reset    0.331       9,599        12          PASS
backpressure  0.436       13,687       21          PASS
bubbles       1.081       22,519       101         PASS
fast_lane     0.741       21,943       0           PASS
ring_access   0.498       15,447       0           PASS
loop_bound    0.094       3,156        0           PASS
overlap       0.301       9,911        0           PASS
============  ==========  ===========  ==========  ========

The new cases lengthen three runs: core_reset from 10,608 to 17,952 core
cycles, ring_reset from 6,839 to 9,599 and bubbles from 16,485 to 22,519.
``make fast-eco-bench`` runs the same twelve tests in the simulator in
16 to 17 s, all passing. The figures above are from the bench of commit
3e322dd. Commit 959ea12 adds one check to test=ring_reset; the bench check
on it passed again with the same cycle counts, in 8.0 s of simulation on a
busier machine, and the make targets of this record passed on it. ``make fast-eco-bench-netlist`` ran them on the ECO's
synthesized top (5,699 cells, ``make fast-eco-synth``) with the grade's
synthesized partition in its four places, in 51 s. All twelve passed and
printed the same lines as on the RTL.

3 Faulty copies
===============

``make fast-eco-bench-fault`` (commit 2d47a70) runs the named tests on the
patched RTL, where they pass, and on four faulty copies, each of which must
end every named test on the bench's own fail verdict. The copies and the
first failing line of each are listed in the following table.

==========  =========================  ============  ================================================
Copy        Change                     Test          First failure
==========  =========================  ============  ================================================
no_wait     WAIT term removed          workload      node 0 WINDOW_EXPIRED 1, expected 0
no_started  started-since-lock term    core_reset    channel 3 locked while channel 0's start was
            removed                                  pending: WINDOW_EXPIRED 1, expected 0
no_match    no-match term removed      bubbles       skew 120, lane 2 lagging: WINDOW_EXPIRED 1,
                                                     expected 0 (and at skew 120 with lane 0
                                                     lagging)
release14   release 1.4's RTL          bubbles,      skew 121: WINDOW_EXPIRED 0, expected 1;
            (``build/fast/src``)       core_reset    core_reset: WINDOW_EXPIRED 0, model 1
==========  =========================  ============  ================================================

Each copy was also run on the other three of workload, core_reset,
bubbles and ring_reset. The no_wait copy fails core_reset and bubbles as
well (at their first node 0 snapshot of normal traffic), and the no_started
and no_match copies pass the other three. Every copy passes ring_reset,
whose cases all read 0. A copy that the edit leaves unchanged fails the
target, as seen with an edit that matches nothing.

4 Coverage and mutants
======================

The sign-off command's coverage and mutant checks ran from the same
configuration on the bench of commit 3e322dd (8 min 55 s on 4 cores)::

    PASS  coverage     3 of 3 items passed, 154 s
    PASS  mutants      2 of 2 items passed, 532 s

Lines reach 99.133 % and branches 98.879 %. All 30 mutants of the general
draw and 18 of the 20 in control logic were caught; the two survivors are
release 1.1's 95 and 103 (run 13). The draw, which follows each
expression's text, held no mutant in the expiry logic, so the faulty copies
of section 3 stand for it.

5 Not run, and limits
=====================

The ECO has no sign-off configuration yet, so the runs of sections 2 and 4
used one made for this run and not kept, and the sign-off command's lock
and gate-level checks were not run; the netlist runs of section 2 are the
project's own. The model times starts to the cycle only where the channels
make no timing move; in test=frequency, test=drift, test=fast_lane and
test=ring_access its starts differ from the realigner's by a cycle at
times, which the checks of those tests do not depend on. The case in which
the last channel locks while an earlier start ages out cannot be followed
by a match at the same lane phases, because that channel then lags the
expiring start by 121 to 135 cycles. The bench therefore checks the bit
right after the channel's first start, before the expiries that follow.
