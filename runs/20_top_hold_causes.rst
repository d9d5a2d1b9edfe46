.. ===========================================================================
.. 20_top_hold_causes.rst : the top's hold repair, its causes and its fixes
.. ===========================================================================

===================================================
Run 20: the top's hold repair, its causes and fixes
===================================================

1 The repair in release 1.0
===========================

The release 1.0 layout was rebuilt from commit f819796 (its final DEF equals
run 19's) with one change that alters no result: the clock stage now saves
the tree before any repair. ``make hold-causes`` (commit 1676578) then read
that tree in each sign-off mode at FF and SS, with the partition's release
1.0 timing views, and listed every endpoint under the 10 ps hold margin with
both clock arrivals and its group. It also listed every cell that hold repair
had made, in the clock stage's database and in the final one, with the
endpoints that its chain feeds. Groups are found by query: the endpoint's
cell and pin, and for a register the cells that drive its data input (a
partition pin for the realigner's capture registers, a tx_in port for the
pass-through's first stage). A cell whose chain reaches several groups counts
once, for the first in the order of the table. Setup repair on global
routes took out some of the clock stage's cells, so a group can shrink.

The repair made 2,360 cells, not the 1,347 of the run 17 record, which gave
the clock stage's growth in cells (setup repair included) and left out the
route stage. The counts by group are given in the following table.

=====================  ===========  ===========  ===============
Group                  Clock stage  Final        Final less clock
=====================  ===========  ===========  ===============
Realigner capture      197          1,200        1,003
Pass-through stage 1   666          596          -70
SRAM write pins        293          333          40
SRAM read pins         43           62           19
Scan hops              36           93           57
Output ports           0            35           35
Other                  34           41           7
All                    1,269        2,360        1,091
=====================  ===========  ===========  ===============

The endpoints under the margin on the tree, before repair, are summarized
below (ps; launch is the clock's arrival at the launching register or the
port's reference, capture its arrival at the capturing pin)::

    mode  corner group               ends   worst  median   launch        capture
    func  FF     realigner_capture      1     8.9     8.9   263.4-263.4   248.2-248.2
    func  FF     pass_through_first   256   -26.3   -20.4   221.7-225.7   245.9-251.4
    func  FF     sram_write           231    -5.3     6.2   247.8-255.7   240.7-248.4
    func  FF     sram_read             24    -3.0     7.9   250.1-259.9   242.1-247.3
    func  FF     scan_hop              36    -0.6     5.3   248.9-259.0   248.1-256.3
    func  FF     other                 34   -10.4    -1.8   140.1-223.3   150.2-244.1
    func  SS     pass_through_first   256   -40.3   -30.5   363.7-374.2   412.2-418.2
    shift FF     realigner_capture    161   -10.8     0.8   289.8-306.3   290.6-299.8
    shift FF     pass_through_first   256   -34.1   -28.2   265.5-269.5   297.5-303.0
    shift FF     sram_write           231    -5.3     6.2   293.7-301.6   292.4-300.1
    shift SS     pass_through_first   256   -52.5   -42.7   441.1-451.6   501.8-507.8

The worst paths were these::

    shift FF  -10.8  u_channel2/rx_data[37] -> u_block_realigner.rx_data_q[117]/D
    func  FF  -26.3  tx_in_data[20] -> u_pass_through.stage_data[20]/D
    shift SS  -52.5  tx_in_data[20] -> u_pass_through.stage_data[20]/D
    func  FF   -5.3  u_block_realigner.channel[1].write_pointer[7]/QN -> u_sram2.u_macro/wen_in
    func  FF   -3.0  u_block_realigner.sram_read_enable[2]/QN -> u_sram2.u_macro/ren_in
    func  FF  -10.4  ring_in_data[4] -> u_ring_node.frame[4]/D

2 Causes
========

*Realigner capture, after the tree (197 cells).* Only shift set it: 161
endpoints under the margin in shift at FF against one in func. In shift a
partition takes scan_clk at its own pin from a leaf of the scan_clk tree,
while the top's registers take it through the clock mux and the whole
core_clk tree. On rx_data[37] the same path had 27.2 ps of hold in func and
10.4 ps in shift: the partition's registers sat 16.8 ps nearer the top's in
shift. This was the cause that the design review suspected (R26).

*Realigner capture, on routes (1,003 cells).* Two causes, found in turn.
Global routes read the top's tree much later than placement or extraction
did (406 to 452 ps at SS after repair, against 340 to 370 ps extracted),
while a partition's registers sit mostly inside its view and do not move, so
hold repair on global routes padded every realigner path. Then the repair on
the extracted wires pads endpoints that meet the margin narrowly, as the
layout tool judges them on wires taken somewhat worse. On attempt G's
layout, before that repair, 25 endpoints were under the margin and none of
them at the realigner (rx_data_q[61] met hold by 37.4 ps at FF); the repair
then added 497 buffers in a probe session, and had put 411 of its 527 before
realigner registers in G's own flow. With the layout tool's option that pads
nothing it added 8, for the same worst slack of 10.0 ps (Tools, section 5).

*Pass-through stage 1 (596 cells).* tx_in_data has a minimum input delay of 0
from the registers' mean arrival (the reference pin was
u_output_buffer.eq_data[146]/CLK), and the first stage sits behind its clock
gate at the late end of the tree: 36 ps after the reference at FF and 48 to
66 ps at SS. Every one of the 256 data registers missed, in both modes.

*SRAM pins (395 cells).* The SRAM asks 50 ps of hold on every input, derated
10 % at FF, and its clock pins stood at 240.7 to 248.4 ps at FF, no earlier
than the realigner registers that write and address it (247.8 to 259.9 ps).

*Scan hops, output ports, other (169 cells).* The ring node's port registers
(ring_in_data with a minimum delay of 0 from the ring_clk mean) missed by up
to 10.4 ps at FF; the rest were scan hops and ports that the repair on routes
touched.

3 Attempts
==========

Each attempt rebuilt the top from the floorplan in a working copy of commit
350eec8 (partition views from OpenROAD's extraction) with the changes named,
and was judged on the flow's figures after routing and on the cause report.
None of these copies was committed as such; the fixes that stand are in
commit aafc760. The figures are given in the following table (hold cells are
the cells named by hold repair in the routed database; skew is the spread of
the top's register arrivals at SS).

=====  =============================================  ======  ======  =====  ======  =====
Try    Change                                         Cells   Area    Hold   WNS SS  Skew
=====  =============================================  ======  ======  =====  ======  =====
0      partition views from OpenROAD's extraction     11,683  1,615   2,582  +93.6   29.2
A      0, and no hold repair on global routes         --      --      --     --      --
B      A, pass-through gates and SRAM clock pins one  13,315  1,702   2,120  +27.2   128.4
       level up, one scan_clk buffer, chain tail
C      B, with each SRAM's own leaf buffer moved up   12,010  1,610   797    +60.5   78.7
       in place of its pins
D      C, with hold repair on global routes           12,283  1,637   1,070  +56.9   77.7
E      C, and the realigner's capture registers       10,298  1,500   1,212  +107.6  99.0
       split onto leaf buffers two levels up
F      C, two buffers before each partition's         11,930  1,595   657    +33.3   63.9
       core_clk and scan_clk pins
G      F, routed wires timed on OpenROAD's            11,960  1,597   687    +30.6   66.1
       extraction
Final  G with one core_clk buffer, and the repair on  11,454  1,556   271    +44.1   71.1
       extracted wires without padding
=====  =============================================  ======  ======  =====  ======  =====

What each taught:

- A: detailed routing left 16, then 12 markers at the R0 SRAMs' read-data
  pins, and tearing up 495 nets round them left opens, so extraction
  refused the layout (241 faults). Layouts C, E, F, G and the final one
  routed clean with the same change.
- B: an SRAM's clock pin hung straight on the upper net loaded it, and one
  realigner leaf behind that net took 132 ps; the tree's skew rose to 128 ps.
  Each SRAM clock pin has a leaf buffer of its own, and moving that buffer's
  input instead (C) kept the upper nets light.
- D: hold repair on global routes added 273 cells to C.
- E: clocking the realigner's capture registers early cut their repair to 86
  cells, but they then launched early into the SRAMs' write pins (661
  cells), the port reference moved with them and the pass-through came back
  (275 cells), and the tree's spread reached 99 ps against the 100 ps flat
  limit. Not kept.
- F: one more buffer before each partition's core_clk pin left the realigner
  meeting the margin on the tree, but the flat mean arrival moved with the
  partitions' 25,000 registers: flat setup from eq_ready failed by 5.7 ps and
  flat skew reached 96.8 ps. The final layout keeps one core_clk buffer and
  the two scan_clk buffers.
- G: OpenROAD's extraction read the top's tree slightly later than the
  layout tool's, and changed the count little; the repair that followed it
  was the padding, which the probe on G's layout showed (497 buffers, 8
  without padding).

4 The layout after the fixes
============================

The fixes stand in commit aafc760; the flat scan_clk note was added in
15c1b86. The top was rebuilt from the floorplan at 15c1b86 in the working
build, with the partition unchanged. Its flow figures at the final stage:
11,454 cells, 1,555.8 um2, setup +46.8 ps at SS, hold +8.6 ps at FF on the
layout tool's extraction; the ECO stage found no endpoint failing hold on
OpenROAD's extraction and made no edit. Since commit 7038d59 the final stage
times on the same OpenROAD extraction as the route and ECO stages: on the
same layout it reads setup +44.1 ps and hold +10.9 ps. The repair by group, before and
after, is given in the following table.

=====================  ===========  ================  ================
Group                  Release 1.0  This layout       Where it is fixed
=====================  ===========  ================  ================
Realigner capture      1,200        106               scan_clk buffers,
                                                      no padding
Pass-through stage 1   596          8                 early branch
SRAM write pins        333          8                 early branch
SRAM read pins         62           3                 early branch
Partition inputs       0            80                (see below)
Scan hops              93           29                chain tail
Output ports           35           0
Other                  41           37                at the ring port
All                    2,360        271
=====================  ===========  ================  ================

The 80 cells before partition inputs are in shift at FF: adc data from the
ports, captured at a partition whose scan_clk pin now stands two buffers
later (worst -0.6 ps before repair). The 37 cells of the other group are
the ring node's port budget, repaired at the port. The realigner's 106 cells
come from the tree: 43 endpoints under the margin in func at FF (worst -10.8
ps) and 68 in shift (worst -9.0 ps, on channel 3, whose scan_clk pin is about
13 ps earlier than the others').

Flat timing on the hand-off netlists and OpenROAD's SPEF of both levels
(``make check-flat-timing``, working build at 15c1b86) gave::

    PASS setup.func.SS.core_clk    WNS   26.0 ps    0 of 54779 endpoints failing
    PASS hold.func.SS.core_clk     WNS   37.2 ps    0 of 54751 endpoints failing
    PASS clock.SS.insertion        378.5 ps, at most 595 ps
    PASS clock.SS.skew             81.6 ps, at most 100 ps
    PASS hold.func.FF.core_clk     WNS   10.9 ps    0 of 54751 endpoints failing
    PASS hold.shift.SS.scan_clk    WNS   37.2 ps    0 of 59344 endpoints failing
    PASS hold.shift.FF.scan_clk    WNS   10.9 ps    0 of 59344 endpoints failing
         scan_clk top            1805 sinks  latency   358.8 to   429.9 ps
         scan_clk u_channel0     6858 sinks  latency   428.3 to   466.5 ps
         scan_clk u_channel3     6858 sinks  latency   398.5 to   436.7 ps

The worst flat slack at the top's ports, func mode at SS, before (release
1.0 hand-off) and after, is given in the following table (ps).

=========  ============  ===========  ============  ===========
Ports      Setup before  Setup after  Hold before   Hold after
=========  ============  ===========  ============  ===========
eq_data    +256.1        +275.4       +99.7         +136.7
eq_valid   +342.2        +321.0       +189.8        +289.0
tx_out     +79.2         +133.1       +95.0         +105.5
tx_in      +85.5         +54.7        +78.2         +49.5
eq_ready   +59.5         +26.0        +125.7        +66.8
=========  ============  ===========  ============  ===========

The early pass-through launches into tx_out sooner and captures tx_in sooner.
eq_ready's paths lost 33 ps of setup; they are the worst flat setup paths,
at +26.0 ps.

What the early groups launch was timed for hold in flat timing on run 21's
hand-off views (the same layout), from every launch pin of each group to
every endpoint it reaches. The worst hold slack is given in the following
table (ps).

=======================  ==========  =========  =========  ======================================
Launched from            func, FF    func, SS   shift, FF  Worst endpoint
=======================  ==========  =========  =========  ======================================
SRAM read data           +176.5      +182.3     +176.5     u_output_buffer.entry2[122]/D
Pass-through stage 1     +18.4       +54.2      +18.4      u_pass_through.stage_data[115]/SI
Pass-through stage 2     +17.9       +54.1      +17.9      u_pass_through.out_data[77]/SI
Pass-through valid regs  +29.7       +83.9      +29.7      u_pass_through.out_data[22]/SI
=======================  ==========  =========  =========  ======================================

The read data's 196 ps absorbs the SRAMs' earlier clock, and the worst hops
out of the pass-through's registers are the scan hops inside its own chain
segment.

5 The partition's views
=======================

The partition's timing views are now written from OpenROAD's extraction of
its final layout (commit 350eec8), which equals sign-off's, not from the
layout tool's, which reads 14 % more wire capacitance. The clock-to-output
arcs at the rx outputs, which the realigner captures, moved as in the
following table (``scripts/view_arcs.py``, first table entry of each arc).

===============  ====  =====  ===============  ===============
View             Pins  Arcs   Old (ps)         Change (ps)
===============  ====  =====  ===============  ===============
flow, SS         43    344    321.2 to 391.4   -5.01 to -0.84
flow, FF         43    344    182.4 to 217.7   -1.97 to -0.21
func, SS         43    172    321.3 to 370.1   -5.01 to -0.93
func, FF         43    172    182.5 to 204.5   -1.97 to -0.26
shift, SS        43    172    341.4 to 391.3   -4.92 to -0.84
shift, FF        43    172    195.0 to 216.9   -1.93 to -0.21
===============  ====  =====  ===============  ===============
