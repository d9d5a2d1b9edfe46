.. ===========================================================================
.. 01_first_synthesis.rst : cell counts and the choice of CORDIC_STAGES
.. ===========================================================================

===========================================
Run 01: first synthesis and CORDIC_STAGES
===========================================

Both levels were synthesized from the complete RTL at the SS corner (RVT and
LVT, registers kept, 1.176 ns) with ``make synth-all``, first at
CORDIC_STAGES = 12 (commit 282743e) and then at 10 and 14 in scratch copies of
the partition.

The partition came to 18,054 cells and the top's own logic to 5,539, so the
whole design to about 77,800 cells against the plan's 116,000 placed cells.
The following table compares the units with the plan.

=========================  ===========  =======
Partition unit             Synthesized  Plan
=========================  ===========  =======
golay_correlator           6,597        9,000
cordic_rotator (x2)        3,616        8,000
acquisition_control        1,920        2,000
guard_timing_detector      1,327        1,100
channel_registers, node    1,092        1,800
lane_fifo                  986          1,500
tracking_loop              820          1,800
sample_aligner             726          400
phase_accumulator          295          400
clock muxes, resets, glue  675          0
Total                      18,054       26,000
=========================  ===========  =======

The correlator is smaller than planned because its delay lines are plain flops
behind one clock gate, with no enable multiplexers, and because each tap is
stored as the complement of the one before, which removes an inverter a flop
with the kit's QN-only flops. The rotators need no enable multiplexers either,
for the same reason.

The rotators' cost per stage was measured by synthesis of the partition at
10, 12 and 14 stages.

=============  =============  =========
CORDIC_STAGES  Both rotators  Partition
=============  =============  =========
10             3,107          17,558
12             3,616          18,054
14             4,120          18,495
=============  =============  =========

Each stage adds about 250 cells a partition. Even at 14 stages the design
stays about 30 % below 116,000 cells, so 14, the largest accepted value, comes
nearest. CORDIC_STAGES was set to 14 once (commit aeb8b9e), together with the
correlator's input limit, and the design was not padded to reach the plan.

At 14 stages the partition synthesizes to 18,722 cells (6,846 registers,
3,270.6 um2) and the top to 5,551 cells, 80,439 in all. No SLVT cell is used;
LVT is 7.3 % of the partition.
