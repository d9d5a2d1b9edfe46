.. ===========================================================================
.. 37_first_release_run.rst : release 1.6's first run on a clean checkout
.. ===========================================================================

===================================================
Run 37: release 1.6's first run on a clean checkout
===================================================

Commit 7a7cee7, which holds the mend, the bound, the CI step and the first
two testbench cases, was cloned into an empty folder with an empty build
folder and judged by ``make signoff SIGNOFF_ARGS=--record``. The run was
stopped after the six verdicts, during the 1 GHz ECO's own checks, to add
the case below; its layouts equal run 36's and run 38's. Verdicts::

    SIGNOFF PASS dawlish_channel: 27 passed
    SIGNOFF OPEN dawlish_top (not signed off): 28 passed; open: goals
    SIGNOFF OPEN dawlish_top_eco (not signed off): 29 passed; open: goals
    SIGNOFF PASS dawlish_channel_fast: 27 passed
    SIGNOFF OPEN dawlish_top_fast (not signed off): 28 passed; open: goals
    SIGNOFF OPEN dawlish_top_fast_eco (not signed off): 28 passed; open: frozen, goals

The mutation check of the four tops passed its bars but kept the survivor
of run 36, with the new cases in the bench::

    note: survivor 21 (all): rtl/channel/dawlish_channel.v:347: u_channel3.channel_state[1] stuck at 1 in 'channel_state == 2'd3', in the logic of u_channel3.u_guard_timing_detector.tracking

Once the weak count clears at the entry, the detector's TRACK input feeds
only the decision. A fault that reads it 1 in SEARCH too decides on a pair
that is still in the rotators after a time-out, since such pairs keep
their tracked tag, and changes the weak count, which the specification
keeps when the channel leaves TRACK (section 4.10). ``test=loop_bound``
now stops each lane with the pair at block position 40 in the rotators
(positions 41, 45, 49 and 53 last built), lets the time-out end TRACK and
checks the weak count before and after the pair leaves the rotators. On a
copy of the RTL with that input read as ``channel_state[0]`` it fails on
all four channels::

    BENCH FAIL: 22207028 channel 0 weak blocks 2, model 1
    BENCH FAIL: 22295028 channel 0: 2 weak blocks after the decision pair left the rotators in SEARCH, 1 at the time-out

and a run of the sign-off command's design, bench and mutants groups on
release 1.1's top with the case caught 30 of 30 mutants drawn over all
modules and 18 of 20 in control logic, survivors 95 and 103 remaining. ``test=loop_bound`` grows to 18,961 core cycles, and the twelve
runs take 3.2 to 3.8 s of simulation.
