.. ===========================================================================
.. 39_partition_mutants.rst : the core reset case against survivor 33
.. ===========================================================================

=======================================================
Run 39: the core reset case and the partitions' mutants
=======================================================

Commit 489e8c6 adds one case to ``test=core_reset``: after the relock that
follows a core reset under traffic, every lane pauses for 20 cycles in
TRACK, and three more eq blocks, each channel's status and the top's
status are checked. A read Gray pointer that leaves its flush at 2, as
survivor 33 of run 38 has it, keeps the reader ahead of the writes, and the
pause then replays old entries. On a copy with that fault in every
channel the bench fails test=core_reset alone::

    BENCH FAIL: eq word 14 of channel 2 beyond the model's block (14 words)

In run 38's build folder, with the layouts unchanged, the sign-off
command's function groups were run again at this commit:

====================  =========================================  ===================
Level                 Groups                                     Result
====================  =========================================  ===================
dawlish_channel       lock, design, bench, coverage, mutants,    6 passed; survivors
                      gatesim                                    4, 29, 96
dawlish_channel_fast  lock, design, bench, coverage, mutants,    6 passed; survivors
                      gatesim                                    4, 29, 96
dawlish_top           lock, design, bench                        3 passed
dawlish_top_eco       lock, design, bench                        3 passed
dawlish_top_fast      lock, design, bench                        3 passed
dawlish_top_fast_eco  lock, design, bench                        3 passed
====================  =========================================  ===================

Each verdict is SIGNOFF PARTIAL, since the other groups were not run; run
38's whole runs stand for them, and the change touches the testbench alone.
The tops' coverage, mutants and gatesim groups were not run again at this
commit. Why survivors 4, 29 and 96 change no port is given in the design
review, section 9.
