.. ===========================================================================
.. 22_eco_trial.rst : trial route of release 1.2's ECO on the routed top
.. ===========================================================================

===================================================
Run 22: trial route of the ECO on release 1.1's top
===================================================

1 The change and its cones
==========================

Release 1.2 keeps a channel's pending block start for up to 120 core_clk
cycles instead of 96 (``eco/rtl.patch``). The run started from commit
0585f55 with release 1.1's layouts rebuilt by make in the working build;
their final DEFs equal run 21's, headers aside. ``make eco-layout`` applied the
patch to copies, synthesized them with the top's script and settings (5,567
cells against the frozen netlist's 5,603, since synthesis restructured
other logic too), and compared the two netlists in
``scripts/eco_cones.py``.

The comparison simulates both synthesized netlists and the routed one on the
same 65,536 random values at every register output, port and macro output
(3,167 leaves), and compares each of the 5,653 register inputs, macro
inputs and output ports. A structural comparison was tried first and found
677 changed endpoints, nearly all of them renamed or restructured logic of
equal function, so function is what is compared. The routed netlist equals
the frozen one at every endpoint, scan outputs aside. From
``build/dawlish_top_eco/cones.rpt``::

    endpoints compared: 5653, next state changed: 4
      changed u_block_realigner.channel[0].start_pending$_DFF_P_/D
      changed u_block_realigner.channel[1].start_pending$_DFF_P_/D
      changed u_block_realigner.channel[2].start_pending$_DFF_P_/D
      changed u_block_realigner.channel[3].start_pending$_DFF_P_/D
    new cells: 16

Each channel gets four cells of the patched netlist (INV and OR5 for the
age compare, OA211 and AO32 for the next state). Every other input of the
new cones is a net of the routed layout with the same values. Of several
such nets (a net and its buffered copies) the one that the old cone read
nearest to the endpoint is taken. Each new AO32 takes the place of the old
AO32 on its net, so the net to start_pending keeps its routed buffers.

2 Edit and route
================

The edit stage (``flow/dawlish_top_eco/edit.tcl``) read release 1.1's final
database, removed the fill, locked every cell, built the 16 cells, placed
each at the center of the cells that drive its inputs and those that it
drives, swept the 16 old gates that no pin read any more (four each of
AND5, INV, OA211 and AO32), legalized, and routed the touched nets
incrementally. The top's routed repair and finish stages followed
unchanged::

    detailed route call 1: 0 markers
    route_eco round 1: 0 endpoints fail hold
    final    setup WNS     43.9 ps  TNS        0.0 ps  (slow)
    final    hold  WNS     11.0 ps  TNS        0.0 ps  (fast)
    antenna violations: 0

Edit, repair and finish took 8, 22 and 23 s. Equivalence proved the routed
netlist equal to the patched RTL in 3 s (``make eco-equivalence``, verdict
EQUIVALENT, exit 0).

Two earlier tries are not kept:

- The first stopped in the edit stage on a Tcl error before any edit.
- The second placed each new cell at the center of every pin on its nets and
  took the first equal net from the routed layout. The AO32s then read the
  unbuffered source of a net whose driver stands 80 um east, and landed up
  to 70 um from their registers. start_pending's setup at SS fell from
  331 ps to 162 ps and a neighbouring write_pointer path's from 416 ps to
  312 ps, against at most 30 ps in this run. No endpoint failed there
  either.

3 Arrivals against release 1.1
==============================

``make eco-arrivals`` timed release 1.1's final top and the ECO's on their
sign-off extraction, in func and shift at SS and FF, with the partition's
view of each mode. The figures are in ps::

    mode, corner   clock pins  moved  largest move, ps  setup start  setup ECO  hold start  hold ECO  slack moved
    func_SS              1825   1694              0.60        45.38      45.39       33.68     33.78         2758
    func_FF              1825   1438              0.41       271.64     271.42       10.85     11.01         3279
    shift_SS             1817   1438              0.58       818.57     818.57       22.82     23.00         2806
    shift_FF             1817   1438              0.40      1002.65    1002.65       10.85     11.01         2759

A pin or endpoint counts as moved beyond 0.05 ps. The router left every
clock net's wiring as it was, but one trunk of the core_clk tree,
``clknet_2_0__f__1523_``, gained 0.195 fF (22.56 to 22.75 fF) from a
rerouted neighbour. The 1,438 pins below it arrive 0.2 to 0.6 ps later, and
the registers around the new cells most. No endpoint fails in any mode or
corner, and hold improved by 0.1 to 0.2 ps, so the repair stage made no
edit and the clock and neighbouring nets were not held.

4 Sign-off
==========

``signoff run signoff/dawlish_top_eco.toml`` on that build (13.7 min) gave
SIGNOFF FAIL with 28 checks passed, levels and record failed, goals open on
the die area, and antenna, rebuilt and faults not applicable. levels failed
because the working build held no partition sign-off run of the rebuilt
partition GDS, and record because runs/signoff.csv had no row of the ECO
yet; both are met in a whole ``make signoff`` with ``--record``. From the
report::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    figures: cells_added=16 cells_removed=16 cells_resized=0 cells_moved=0 nets_rerouted=78
             setup_slack_func_SS_ns=0.051445 hold_slack_func_FF_ns=0.010952 hold_slack_shift_FF_ns=0.010409

The ECO's goals were set from these figures: at most 16 cells added, 16
removed, none resized, none moved and 78 nets rerouted. The testbench of
this run was the frozen one, since the patched one was not yet written.
