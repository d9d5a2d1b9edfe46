.. ===========================================================================
.. 25_fast_partition_layout.rst : the 1 GHz partition's layout and sign-off
.. ===========================================================================

==========================================================
Run 25: the 1 GHz partition's layout, closure and sign-off
==========================================================

The layout of ``dawlish_channel_fast`` was built in the working build at
commits 835c192 (stages) and b78e378 (its own checks), from run 24's
synthesized netlist, by ``make layout LEVEL=dawlish_channel_fast``, and
judged by ``signoff run signoff/dawlish_channel_fast.toml --record``. The
release run (run 27) built it again from a clean checkout with the same
figures. Figures are in ps at SS for setup and at FF for hold.

1 Floorplan
===========

The grade runs release 1.1's stage scripts with its own setup read last
(``flow/dawlish_channel_fast/setup.tcl``): 343 rows set rather than derived
from the cell area, SLVT cells' abstracts beside the RVT and LVT ones, and
the lane report's input delay of 643 ps. Pins, power grid, capture band and
scan stitching are release 1.1's. ``make place LEVEL=dawlish_channel_fast``
ends with the floorplan check::

    PASS utilization.start      58.6 % at the floorplan, specification 58 %
    PASS utilization.placed     69.6 % after placement, at most 80 %
    PASS pins.sides             0 of 194 signal pins off their edge
    PASS chains.count           4 chains hold 6852 of 6852 scan flops; 6 reset synchronizer flops left off
    PASS every check of the dawlish_channel floorplan

``make fast-lef`` compares the routed partition's abstract with release
1.1's: outline 63.072 x 94.77 um, class BLOCK, 196 pins with their
directions, and all 238 pin shapes equal. ``make fast-lef-fault`` shows the
comparison failing on a copy with adc_data[0] moved by one M5 track.

2 Placed paths
==============

``make fast-placed-paths`` times each partition's placement at SS before
any clock tree: ideal clocks with the 35 ps setup uncertainty standing for
the tree, the constraints' 5 % derates, the swapped scan flops and the
netlist's clock gates. The endpoints within 50 ps of failing, by the
structures that they start and end in (``build/<level>/placed_paths.rpt``)::

    dawlish_channel_fast at 1.000 ns
    clock core_clk   endpoints  12674  WNS    -49.5 ps  TNS     -374.6 ps  failing    20  within 50 ps    52
      u_acquisition_control.u_vectoring_cordic -> same                   6 ends  worst   -49.5 ps
      u_acquisition_control -> u_acquisition_control.u_vectoring_cordic  29 ends  worst   -34.0 ps
      u_cordic_rotator0 -> u_guard_timing_detector                        9 ends  worst    -9.1 ps
      u_golay_correlator.u_stage7 -> u_golay_correlator                   2 ends  worst   +27.9 ps
      u_phase_accumulator -> u_cordic_rotator1                            3 ends  worst   +30.1 ps
      (three more groups of one end, +36.3 to +49.3 ps)
    clock fclk       WNS    214.4 ps;  ring_clk 2736.5 ps;  scan_clk 3065.8 ps

    dawlish_channel (release 1.1) at 1.176 ns
    clock core_clk   endpoints  12674  WNS    -30.7 ps  TNS      -81.9 ps  failing     4  within 50 ps    31
      u_acquisition_control.u_vectoring_cordic -> same                   8 ends  worst   -30.7 ps

The missing time sits in one structure: the acquisition's vectoring CORDIC
iteration. Its worst path runs from the iteration count (fanout 42 behind
two buffers, 134 ps) through the shift select of the barrel shifter (AO22,
AO332, four AO levels) and a ripple of four full adders to x[17], 972.7 ps
against 923.1 required. The phase accumulator's two-sample update into
rotator 1 keeps +30.1 ps and the tracking loop does not appear within
50 ps. The plan's estimate of 121 ps missing came from release 1.1's
signed-off +55.5 ps scaled by the period; on the placement, where that
design read -30.7 ps at 1.176 ns, the grade reads -49.5 ps at 1.000 ns.
Placement had already taken 705 SLVT cells (3.5 %) in its own repair.

3 Clock tree, routing and repair
================================

No restructuring was needed: repair behind the tree, with SLVT cells
offered, met every path of the placement. The flow's figures by stage
(``build/dawlish_channel_fast/*.figures``, slow corner for setup, fast for
hold, on the flow's estimates and its extraction)::

    stage          setup WNS    hold WNS    cells    area um2
    tree             -55.6        -31.8    20,526    3,955.2
    clock            +29.5        +10.0    20,717    3,974.1
    global route     +22.1         +4.8    20,717    3,974.1
    route            +26.6        +10.1    21,263    4,014.7
    final            +26.4        +10.2    21,263    4,014.7

Global routing ended with 2 tracks of overflow on 2 edges (tightest area
76 % of what detailed routing can fill); detailed routing ended with 0
markers, and the final check found 0 antenna violations. Place, tree,
route and finish took 10, 33, 34 and 20 s on 4 threads. No routed path
failed, so no scripted ECO stage was needed on the routed database.

The core_clk tree has 221.3 to 233.3 ps of insertion inside (12.0 ps skew),
fclk 64.4 to 103.2 ps, and the 33 capture flops sit 71.2 to 71.9 ps after
the fclk pin with a data-minus-clock spread of 31.4 ps
(``lane_clock.rpt``).

4 Threshold voltage
===================

``make fast-slvt`` counts cells by threshold voltage in each routed
netlist, taps, fill and decap aside::

    level                  RVT      LVT     SLVT    SLVT share
    dawlish_channel_fast   18,197   2,582   484     2.3 %
    dawlish_channel        18,311   2,519   0       0.0 %   (release 1.2)

The 484 SLVT cells are those that repair chose by slack; the limit is 32 %.
``make fast-slvt-fault`` shows the count failing on a copy of the routed
partition with every RVT cell as its SLVT twin. The 786 hold repair cells
are RVT buffers (700 BUFx2, 86 BUFx4).

5 Sign-off
==========

``signoff run signoff/dawlish_channel_fast.toml --record``, excerpt::

    PASS  slack        33 of 33 items passed, 166 s
    PASS  clocks       13 of 13 items passed, 422 s
            note: 33 listed registers are not held to the mean arrival
    PASS  drc          3 of 3 items passed, 653 s
    PASS  gatesim      24 of 24 items passed, 697 s
    PASS  power        5 of 5 items passed, 704 s
    PASS  ir           2 of 2 items passed, 744 s
    PASS  mutants      2 of 2 items passed, 757 s
    figures: bench_samples_per_cycle=8 synth_cells=19097 die_area_um2=5977.3 core_area_um2=5641.1
        cell_area_um2=4014.7 wire_length_um=76392 power_mw=8.6017 period_ns=1
        setup_slack_ns=0.031084 hold_slack_ns=0.011464 timed_endpoints=27615 exceptions=18
    SIGNOFF PASS dawlish_channel_fast: 27 passed; not applicable: frozen, macros, antenna,
        rebuilt, levels, faults, record

The first run, without ``--record``, failed only on the record check, which
needs the level's row in ``runs/signoff.csv``. Worst slack by mode and
corner beside release 1.2's partition (run 23), in ps:

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Setup, 1.3      Setup, 1.2      Hold, 1.3       Hold, 1.2
=====  ======  ==============  ==============  ==============  ==============
func   SS      +31.1           +55.5           +38.6           +37.2
func   TT      +278.3          +328.1          +22.4           +22.9
func   FF      +291.1          +344.5          +14.2           +12.9
shift  SS      +915.9          +1,089.8        +38.6           +37.2
shift  TT      +942.7          +1,118.5        +22.4           +22.9
shift  FF      +957.6          +1,134.2        +11.5           +12.9
=====  ======  ==============  ==============  ==============  ==============

The worst setup path is in the vectoring CORDIC (x[14] to its next
iteration), the worst hold path in shift at FF from ring_in_data[22] to the
ring node's frame register. Power at TT on the workload is 8.602 mW against
7.329 mW; leakage at TT (``make fast-leakage``) is 0.0090 mW against
0.0058 mW. Static drop is 0.217 % on VDD and 0.208 % on VSS, against
0.163 % and 0.187 %, with 0.75 % allowed.
