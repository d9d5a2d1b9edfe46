.. ===========================================================================
.. 28_fast_top_hold_causes.rst : the 1 GHz top's hold repair, cell by cell
.. ===========================================================================

================================================================
Run 28: the 1 GHz top's hold repair and clock offsets at cause
================================================================

1 Run
=====

Release 1.3's 1 GHz top, as run 27 built it from a clean checkout of
325aa01, was read by the hold-cause sessions of commit 4d01c97
(``scripts/hold_causes.tcl``, the tasks that ``make fast-hold-causes``
runs: the repair cells of the clock, global-route, route, route-ECO and
final databases, every endpoint under 60 ps of hold at the tree in func
and shift at FF and SS, each stage's cell masters, and the shortest path of
each repaired endpoint on the final layout at FF), summarised by
``scripts/hold_report.py --cells``. Release 1.1's top of the same build was
read at the tree the same way. The sessions ran one by one on the
databases of run 27's build folder; run 27's layouts were not made again.
The port-register clock sessions (``scripts/port_clock.tcl``, ``make
fast-port-clock``) read the layout of run 26's two-buffer try at each of
its stages.

2 Hold cells by group and stage
===============================

The report's table of cells by the stage that added them (a cell counts
for the first group that its chain feeds)::

    stage         group                   cells
    clock         pass_through_first        222
    clock         realigner_capture         159
    clock         other                      74
    clock         partition_input            50
    clock         scan_hop                    8
    global_route  realigner_capture         226
    global_route  sram_write                145
    global_route  pass_through_first         54
    global_route  other                       3
    global_route  scan_hop                    1
    route         pass_through_first        193
    route         realigner_capture          95
    route         scan_hop                    4
    route         other                       3

513 cells came from the clock stage's hold repair, 429 from setup repair on
global routes and 295 from the route stage's repair on the extracted wires;
the routed ECO added none. The flow sets no hold repair on global routes:
the 429 are hold buffers that the layout tool's setup repair adds as it
goes: the route stage's log shows three passes of hold repair inside the
setup repair on global routes, adding 44, 11 and 374 cells, the last
stopped at its buffer limit.

3 Causes
========

Endpoints below 60 ps of hold at the tree, before any repair, release 1.3's
1 GHz top, with both clock arrivals (ps)::

    mode   corner group                 ends   worst  median          launch         capture
    func       FF realigner_capture      172   -12.0     5.5   246.0- 260.8   233.9- 252.8
    func       FF pass_through_first     256   -12.9     1.1   208.5- 217.0   215.7- 219.6
    func       FF sram_write             387    16.1    30.3   241.8- 262.3   211.5- 227.8
    func       SS pass_through_first     256   -22.5     4.5   337.8- 358.8   359.0- 363.3
    shift      FF pass_through_first     256   -17.2    -3.2   237.0- 245.5   248.6- 252.4
    shift      FF partition_input        148    -9.3    11.3   235.6- 239.5   128.8- 141.5
    shift      SS pass_through_first     256   -29.3    -2.3   386.9- 407.8   414.9- 419.1

The same read of release 1.1's top (850 MHz) at the tree::

    func       FF realigner_capture      170   -10.8    14.9   258.4- 274.7   237.0- 263.6
    func       FF sram_write             386    21.4    36.6   244.8- 274.3   212.2- 222.3
    func       FF pass_through_first     256    12.6    19.0   217.1- 221.1   203.0- 208.5
    func       SS pass_through_first     251    19.2    29.7   357.7- 367.5   348.4- 353.0

Pass-through, first stage (469 cells; release 1.1: 8). Its registers take
tx_in_data with a minimum input delay of 0 from the mean clock arrival of
the top's core_clk registers. One tree level up they were clocked 9 to 16
ps ahead of that reference at FF in release 1.1 and 0 to 11 ps after it on
the grade's shallower tree, so every one of the 256 endpoints lacked hold
in some mode: 222 cells at the clock stage, 54 on global routes, 193 on the
extracted wires. On their shortest paths setup repair on global routes had
made 63 of the tx_in input buffers faster (BUFx3 SLVT to BUFx5 to BUFx12),
and the route stage sized 37 stage registers up (SDFHx1 to SDFHx2 and
SDFHx4) to meet slew; the report lists each.

Realigner capture (480 cells; release 1.1: 106). The partitions launch
rx_data 12 to 14 ps earlier at FF than release 1.1's (246.0 against 258.4
ps at the earliest: the grade's partition has its own faster tree), while
the capturing registers of the top moved 3 to 11 ps, so the median hold
before repair fell from 14.9 to 5.5 ps and 172 endpoints were under the
10 ps margin. 159 cells came behind the tree; 226 more came from setup
repair on global routes, for endpoints that had -1.6 ps at worst and 5.5 ps
at the median at the tree; 95 more on the extracted wires.

SRAM write pins (145 cells at their endpoints; 124 counted for the group
by first match; release 1.1: 8). At the tree every write pin had 16.1 ps or
more of hold at FF (median 30.3 ps), over the margin: all 145 cells came
from setup repair on global routes, whose wires read the top's tree late.

The wires on which hold was repaired. Run 26's layout reads the top's mean
core_clk arrival at SS at 364.7 ps on the placement's wires, 375.5 ps on
global routes and 341.6 ps extracted (below), while the partitions'
registers sit inside their timing views and do not move. Endpoints that a
partition launches and the top captures therefore read worse on the
estimated wires than on the routed layout, and hold repaired there is
spent on misses that the routed layout does not have.

The margin. Every endpoint under 10 ps beyond the 8 ps hold uncertainty is
repaired to it; 10 ps was set at release 1.0 on the router's own
extraction. The route stage then sizes slew drivers after its repair (run
26: its reading moved 5.4 ps to the route ECO's on the same cells), and the
route ECO repairs only negative slack, without ports.

4 The two-buffer branch's offset (R41)
======================================

Run 26's two-buffer try read 42.8 ps of offset in the flow and 26.0 ps at
sign-off. The port-register session reads each register midway between
its early and late arrival against the constraints' reference, the mean of
all the top's core_clk registers; on the try's final layout it gives what
sign-off gave::

    wires                 reference   pass-through ahead   sign-off
    placement (clock)     364.5 ps    36.5 ps
    global routes         375.5 ps    39.5 ps
    extracted (route)     341.6 ps    25.8 ps
    extracted (final)     341.6 ps    25.8 ps at SS         26.0 ps
    extracted (final), FF 209.5 ps    27.3 ps at FF         27.4 ps

The flow's 42.8 ps was read on the placement's wires before legalization,
with late arrivals; 36.5 ps after the clock stage on the same wires, with
one corner or with both loaded alike (the session makes no difference).
The placement's and the global routes' wires read the tree's lower levels
late, and a branch taken two levels up skips them, so the offset reads 11
to 14 ps more there than on the routed layout. The reference is the mean
of all the top's registers, and the definition (late against midway)
moves the figure by about 1 ps (37.6 ps late against 36.5 ps midway at the clock stage). Every branch is therefore judged on the
routed layout by sign-off's item.

5 Leakage and power of the top's own logic
==========================================

``scripts/leakage.tcl`` of commit 24abfd5, which gives a level's own cells'
leakage beside its total, read run 27's routed netlist of the 1 GHz top at
TT with the SRAM's view and the 1 GHz partition's TT view::

    leakage dawlish_top_fast          1.0448 mW at TT, 44826 instances; own cells 0.0136 mW

Run 27's sign-off report of the top gives 106.38 mW at TT on the workload,
97.29 mW of it in the macros (partitions and SRAMs), so the top's own logic
takes 9.09 mW.

6 What run 29 takes from this
=============================

Hold is repaired on the extracted wires alone, after the last sizing, and
setup repair is kept from repairing hold on estimated wires; fast-Vt cells
with setup to spare return before that repair; the margin is derived from
the layout; the pass-through group gets a sized branch judged on routed
layouts; the realigner's and the SRAMs' groups are left on their tree
levels, since their cells came from the estimated wires.
