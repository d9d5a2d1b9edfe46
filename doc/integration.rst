.. ===========================================================================
.. integration.rst : Dawlish-SYNC datasheet for chip integration
.. ===========================================================================

=====================================
Dawlish-SYNC integration datasheet
=====================================

1 Block
=======

``dawlish_top`` is the receive synchronizer of a four-channel 60 GHz backhaul
modem, hardened in ASAP7 for 850 MHz. Its die is 292.032 x 155.52 um (45,416.8
um2, run 12). The four channel partitions ``u_channel0`` to ``u_channel3``
stand in a row along the south edge, west to east, and the eight 128x64 SRAMs
stand above them. Signals route on M2 to M7, the supply is brought out on M7
straps over the whole die, and nothing of the block lies above M7. The
partition signs off (SIGNOFF PASS, run 21). The top passes every sign-off
check but its die-area goal (SIGNOFF OPEN, run 21), and section 9 lists what
is still open. The function and the register map are given in the
specification and in the interface specification (Dawlish-SYNC interface
specification).

The hand-off views are built by ``make handoff`` into ``build/handoff/``,
whose manifest lists every file with the commit and stage that made it and
the sessions that read it back. They are the partition's LEF and its Liberty
for each mode (func, shift) and corner (SS, TT, FF), the top's LEF, the GDS,
routed netlist and SPEF of each level, the SDC of each level and mode with
its budgets resolved to reference pins, and the forwarded-clock report of
each lane. The kit has one set of extraction rules, so one SPEF of each level
serves every corner.

2 Pins
======

2.1 Placement
-------------

The block has 957 signal pins. They are listed by edge and interface in the
following table, where N is the lane, 0 to 3 from west to east.

======  ============  ==================================================  ====  =====  ========
Edge    Interface     Ports                                               Pins  Layer  Pitch
======  ============  ==================================================  ====  =====  ========
south   ADC lanes     adcN_data[31:0], adcN_valid, fclkN, fclkN_rst_n     140   M5     0.192 um
north   clock, reset  core_clk, core_rst_n                                2     M5     0.384 um
north   scan, test    scan_clk, test_mode, scan_en, scan_in[17:0],        39    M5     0.384 um
                      scan_out[17:0]
west    ring          ring_clk, ring_rst_n, ring_in_valid,                100   M4/M6  see below
                      ring_in_data[47:0], ring_out_valid,
                      ring_out_data[47:0]
west    pass-through  tx_in_valid, tx_in_data[255:0]                      257   M4/M6  see below
east    equalizer     eq_ready, eq_valid, eq_data[159:0]                  162   M4/M6  see below
east    pass-through  tx_out_valid, tx_out_data[255:0]                    257   M4/M6  see below
======  ============  ==================================================  ====  =====  ========

The edges carry 140 pins south, 41 north, 357 west and 419 east.

Each lane's 35 pins stand straight below the matching pins of its partition,
four M5 tracks apart, with fclkN in the middle of its 33 data and valid pins,
so that each wire from pin to partition is one M5 segment. On the
north edge each partition's four scan_in and four scan_out pins stand above
its chain pins. core_clk takes the middle of the north edge, core_rst_n,
scan_clk, test_mode and scan_en stand west of it, and scan_in[17:16] and
scan_out[17:16] east of it. The west and east pins alternate between M4 and
M6, each layer at two tracks a pin (0.096 um on M4, 0.128 um on M6). Their
rows start just above the partitions, the ring lowest on the west edge and
the equalizer lowest on the east edge, with the pass-through bus above.

2.2 Timing budgets
------------------

The functional budgets of the ports are given in the following table. The
share is that of the clock's period.

=========================================  =========  ========  ======  ======
Ports                                      Clock      Max       Min     Share
=========================================  =========  ========  ======  ======
adcN_data[31:0], adcN_valid (in)           fclkN      756 ps    420 ps  window
eq_data[159:0], eq_valid (out)             core_clk   470 ps    0       40 %
eq_ready (in)                              core_clk   530 ps    0       45 %
tx_in_data[255:0], tx_in_valid (in)        core_clk   640 ps    0       54 %
tx_out_data[255:0], tx_out_valid (out)     core_clk   640 ps    0       54 %
ring_in_data[47:0], ring_in_valid (in)     ring_clk   3.2 ns    0       40 %
ring_out_data[47:0], ring_out_valid (out)  ring_clk   3.2 ns    0       40 %
scan_in[17:0], scan_en, test_mode (in)     scan_clk   4.0 ns    0       40 %
scan_out[17:0] (out)                       scan_clk   4.0 ns    0       40 %
core_rst_n, ring_rst_n, fclkN_rst_n (in)   none       1.176 ns  none    none
=========================================  =========  ========  ======  ======

Each ADC lane is center-aligned, with data stable 420 ps either side of the
rising fclkN edge, so it may change from 420 to 756 ps after the edge. The
lane budgets count from the edge at the fclkN pin. Every other budget counts
from the clock's mean arrival at the block's registers at each corner (the
SDC's reference pin), not from the clock pin, so the chip's registers on these
ports must be clocked near the block's insertion (section 3.3).

The resets are asynchronous. Their wires are bounded by one core_clk period
and have no hold check. In functional mode scan_in and scan_out carry nothing
and are bounded in the same way. In shift mode every functional port is
timed against scan_clk instead, with 4.0 ns of input or output delay and a
minimum of 0. Every input is assumed to be driven by BUFx2_ASAP7_75t_R, and
every output loads 5 fF.

3 Clocks
========

3.1 Clock list
--------------

The clocks are listed in the following table. The functional clocks are
asynchronous to each other, and every crossing lies inside the block.

=========  ================  ========  ===================================================
Clock      Pin               Period    Serves
=========  ================  ========  ===================================================
core_clk   core_clk, north   1.176 ns  channel cores, realigner and SRAMs, output buffer,
                                       pass-through, node 0's status
fclkN      fclkN, south      1.176 ns  lane N's capture flops and FIFO write side
ring_clk   ring_clk, west    8.0 ns    the five ring nodes and their registers
scan_clk   scan_clk, north   10.0 ns   every scan flop, in shift mode
=========  ================  ========  ===================================================

The SDC assumes a setup uncertainty of 35 ps on core_clk, fclk0 to fclk3 and
scan_clk, 250 ps on ring_clk, and a hold uncertainty of 8 ps on every clock.
Cell and net delays are derated by 5 % early and late, and the SRAMs' own
delays by 10 % (section 8).

A lane may deliver at most one word per core_clk cycle on average over any
64 cycles, with bursts of up to 2 words beyond that (the specification,
section 4.3). The lane and core clocks should therefore share a reference, or
the lane's valid must have gaps. A faster lane overflows its FIFO, and the
channel drops out of lock.

scan_clk must be held low in functional mode, as the functional sign-off
assumes. The shift-mode constraints hold core_clk, fclk0 to fclk3 and ring_clk
low in the same way.

3.2 Forwarded clocks
--------------------

The limit from each fclkN pin to its lane's capture flops is 150 ps, split 40
ps at the top (port buffer and wire) and 110 ps in the partition (port
buffer, clock mux and one leaf buffer). fclkN has no clock mux at the top, and
the capture flops hang on their own branch right after the partition's mux,
in LVT clock buffers. The data-minus-clock spread over each lane's 33 bits is
limited to 60 ps. The measured figures at SS are given in the following table
(run 21). The split between the two levels is not measured.

====  ============================  ==========================
Lane  fclkN pin to capture flops    Data-minus-clock spread
====  ============================  ==========================
0     101.7 ps                      22.4 ps
1     101.7 ps                      14.8 ps
2     101.7 ps                      15.9 ps
3     101.7 ps                      41.9 ps
====  ============================  ==========================

3.3 Core clock insertion
------------------------

core_clk enters at the middle of the north edge and is balanced over the
partitions' registers, the top's registers and the SRAMs' clock pins. The
budget is 250 ps from the pin to each partition's core_clk pin and 280 ps
inside a partition, 530 ps in all against the specification's limit of 595
ps, with a skew of at most 100 ps.

In flat timing at SS the insertion is 378.5 ps and the skew 81.6 ps (run 21).
The partitions' registers see core_clk 360.3 to 378.5 ps after the pin and
the top's registers and SRAMs 296.9 to 368.2 ps. Two groups at the top are
clocked one tree level ahead of the others, so that their hold is met by
clock arrival and not by buffers: the pass-through's two stages with their
clock gates, and the SRAMs' clock pins. The top's port budgets count from
the mean arrival of its registers, 348.8 ps at SS (run 21), so the chip's
tree must deliver core_clk to its own registers on the equalizer and
pass-through ports about that much later than to the core_clk pin.

scan_clk reaches each partition's scan_clk pin through two tree buffers
behind a leaf of the top's scan_clk tree, and the top's registers through
the clock mux and the core_clk tree. In flat shift timing at SS the top's
registers see scan_clk 358.8 to 429.9 ps after the pin and the partitions'
398.5 to 466.5 ps (run 21). Only the SS figures are recorded, and the
insertion of ring_clk is not measured.

4 Resets
========

Each clock domain has an active-low reset. It asserts at once and is
released through a two-flop ``reset_synchronizer`` in its domain, which
test_mode holds released. core_rst_n and ring_rst_n reach every partition,
and fclkN_rst_n reaches u_channelN alone. What a reset of one domain alone
does is given in the following table.

===========  ================================================================
Reset        Effect
===========  ================================================================
core_rst_n   Every channel returns to IDLE, the realigner, the output buffer
             and the pass-through valids are cleared, and every lane FIFO is
             flushed. eq_valid and tx_out_valid are 0 from the first
             core_clk edge of the reset until data arrive again. After the
             release each channel asks the ring side for its committed
             settings and leaves IDLE when they have arrived and enable is
             1. Ring frames are served as usual.
fclkN_rst_n  Lane N is flushed, and channel N returns to SEARCH when its read
             side sees the flush. The other channels run on, and the
             realigner drops the block in progress. adcN_valid is ignored
             from the first fclkN edge of the reset until the write side is
             released and sees the read side alive.
ring_rst_n   Staging and committed register copies return to their reset
             values, frames in flight are lost, and no transfer to the core
             starts, so the core keeps its settings until the next COMMIT.
             Status reads return 0 until a new SNAPSHOT. ring_out_valid is 0
             during the reset.
===========  ================================================================

The first transfer that each port accepts after a reset is given in the
following table. A release counts from the rising edge of the reset pin.

==============  ===========  ====================================================
Port            Reset        First accepting cycle
==============  ===========  ====================================================
adcN_valid      fclkN_rst_n  The third fclkN edge after the release, for a reset
                             of at least 10 fclkN cycles. After a shorter pulse,
                             4 to 23 edges after the release.
adcN_valid      core_rst_n   About the sixth fclkN edge after the release.
ring_in_valid   ring_rst_n   The seventh ring_clk edge after the release. Node 0
                             turns frames away for four cycles after its own
                             release, so that every partition's node is out of
                             reset. A frame offered earlier is lost.
tx_in_valid     core_rst_n   The third core_clk edge after the release (two
                             synchronizer edges). A word offered earlier is
                             lost.
eq_valid        core_rst_n   0 until a block has been matched again.
==============  ===========  ====================================================

5 Register ring
===============

The ring carries one 48-bit frame per ring_clk cycle, with valid 1, from
ring_in on the west edge through node 0 in the top and the nodes of
u_channel0 to u_channel3, and back out at ring_out on the west edge. Each
node adds two ring_clk cycles, so a frame leaves ring_out ten cycles after it
entered, and frames keep their order. The fields of a frame are given in the
following table.

=======  =====  ===============================================================
Bits     Field  Meaning
=======  =====  ===============================================================
47       W      1 for a write, 0 for a read
46       R      response, set by the node that served the frame
45       E      error, set with R when the access was refused
44:42    NODE   0 for the top, 1 + c for channel c
41:32    ADDR   register address, in words
31:0     DATA   write data, or read data in the response
=======  =====  ===============================================================

A node serves a frame with R = 0 and its own NODE. A read returns the
register's value in DATA, a write keeps DATA, and R is set. Every other frame
passes unchanged, so a frame that returns with R = 0 named a node that does
not exist. E is set for an address that the node does not have, a write to a
read-only register, a COMMIT while a transfer is in flight, and a SNAPSHOT
while one is in flight or while the core side is in reset. A refused write
changes nothing. The register map is given in the interface specification,
section 4.

Ring writes land in staging registers and reach the core only on a COMMIT,
which copies the channel's staging registers to its committed copy and
starts a transfer. The core loads the copy at one core_clk edge, and a
loop-filter step at that edge still uses the old kp and ki. COMMIT reads busy
until the transfer is done, and firmware should wait for it to clear before
the next COMMIT. After a core reset, a COMMIT can meet the core's own transfer
and be refused. Firmware should therefore check E and repeat a refused COMMIT.
A COMMIT while the core is in reset is deferred, not refused, and the core
loads the copy after its release.

Status is read through a snapshot. A write to SNAPSHOT makes the core copy
its status into held registers, and SNAPSHOT reads busy and valid. Status
registers return the held copy once it has arrived, and 0 before and while a
SNAPSHOT is in flight. The core side counts as in reset until 64 core_clk
cycles after its release. A core reset leaves the last completed snapshot
readable when no SNAPSHOT is in flight (interface specification, section 5).
Node 0 has a SNAPSHOT register and no COMMIT.

A ring reset returns the staging and committed copies to their reset values
while the core keeps the settings that it loaded. After a ring reset,
firmware should therefore write every staging register again and COMMIT, so
that what the ring reads back is what the core uses.

6 Power
=======

6.1 Straps and feed points
--------------------------

The top's VDD and VSS straps run north-south on M7 over the whole die, 0.544
um wide, a pair every 8.64 um, 34 straps a rail. Their centers lie 3.24 um
(VSS) and 3.976 um (VDD) from the die's west edge. They join the partitions
at their M6 supply pins and reach the SRAMs' M4 rails through M6 straps
(0.288 um every 4.32 um) and M5 straps (0.12 um every 4.32 um).

The drop analysis assumes the chip's M8 straps cross the block every 10.8 um,
VDD and VSS in turn, so each rail has a strap every 21.6 um. VDD straps lie at
10.8 um plus multiples of 21.6 um from the die's south edge, and VSS straps at
21.6 um and its multiples. Each crossing with an M7 strap of the same rail is a
feed point, 238 a rail, 8.64 um apart along an M8 strap and 21.6 um apart
across. The chip's grid must feed the block at these crossings or more
densely, and the drops below count from the feed points.

6.2 Drop and power
------------------

The 3 % static drop of each rail is split 0.75 % to a partition and 2.25 % to
the top. The drops are given in the following table, at the typical corner
(0.7 V) on the sustained workload.

======================  ======  ==================  ===
Level                   Limit   Drop                Run
======================  ======  ==================  ===
Partition               0.75 %  0.19 % (1.3 mV)     21
Top                     2.25 %  1.10 % (7.7 mV)     21
Both levels added       3 %     1.282 %             21
======================  ======  ==================  ===

The power on the same workload is given in the following table.

==========================================  ==========  ===
Part                                        Power       Run
==========================================  ==========  ===
Each partition                              7.33 mW     21
Each SRAM                                   6.71 mW     21
The top's logic (total less macros)         8.12 mW     21
The top in all                              91.08 mW    21
==========================================  ==========  ===

Both analyses load each partition with the power of the partition's run. An
SRAM's 6.71 mW is the 4.71 mW of its typical view on the workload plus the
2.0 mW that the specification's limits add to each SRAM instance.

7 Test mode and scan
====================

test_mode is static, 0 in functional mode and 1 in test. When it is 1, the
clock mux at the root of every clock domain passes scan_clk (core_clk, fclk
and ring_clk in each partition, core_clk and ring_clk at the top), and the
reset synchronizers are held released. The muxes are plain AO22 cells, so
test_mode must change only while the clocks are stopped. scan_en is 0 in
functional mode and 1 in shift, where every scan flop takes its scan input
and every clock gate is held open. scan_clk runs at 100 MHz, in shift only.

The scan flops are stitched by location after global placement. Each chain
keeps to one clock domain, no chain ends on a synchronizer, and the reset
synchronizers are on no chain. The chains are listed in the following table.
Chain k of u_channelc is on scan_in[4c + k] and scan_out[4c + k], and the
top's chains are on bits 16 and 17.

=============  ==========  =====  ========  =========  =========
Top bits       Owner       Chain  Clock     Flops      Inverts
=============  ==========  =====  ========  =========  =========
0, 4, 8, 12    u_channelc  0      core_clk  3,158      no
1, 5, 9, 13    u_channelc  1      core_clk  3,159      yes
2, 6, 10, 14   u_channelc  2      fclkN     323        yes
3, 7, 11, 15   u_channelc  3      ring_clk  212        no
16             top         16     core_clk  1,676      no
17             top         17     ring_clk  117        yes
=============  ==========  =====  ========  =========  =========

The chain lengths are those that the scan trace found in run 21. The top's
core_clk chain (bit 16) ends with the pass-through's registers, which are
clocked ahead of the others, as one segment. Each scan
flop passes the chain on from its QN output, the only output that the kit's
scan flop has, so a chain delivers its data inverted when its length is odd.
The scan trace of ``make check-scan`` prints each chain's length and
inversion from the netlist.

``make check-scan`` is the project's own simulation of shifting. It traces
each chain in the routed netlists of both levels, shifts a pseudo-random
pattern through every chain without delays, and checks that each bit arrives
after the chain's length with the chain's inversion. It is not ATPG. It makes
no capture, models no fault and gives no coverage. It passed on every chain
of both levels (run 21). Shift timing is signed off in the shift mode at both
levels (run 21). No capture mode (test_mode 1, scan_en 0) is constrained or timed.

8 SRAM
======

Each of the eight SRAMs is the kit's fakeregfile_128x64, 1R1W, 8.36 x 33.6 um
with its pins on one long edge on M4, inside a ``sram_128x64`` wrapper.
They stand upright in pairs (MY and R0) facing a realigner column above each
partition. The kit gives the macro a LEF, a Liberty view at the typical
corner alone and no layout, so the block's GDS holds each SRAM as an empty
cell. The chip's GDS merge must supply the macro's layout.

The kit's Verilog model has other ports than its LEF. The testbench, the
project's checks and the sign-off use the project's own model
(``macros/fakeregfile_128x64.v``), written from the LEF's pins. Its behaviour
is given in the specification, section 5.3. The one Liberty view serves
every corner, so the SDC derates the SRAM's own delays by 10 % early and
late, twice the cells' 5 %.

The following were therefore not checked:

- Timing of the SRAM at SS and FF. It rests on the typical view and its
  derate.
- DRC and LVS inside the SRAM, which is a black box in the GDS. Only its
  pins, and spacing and shorts to its LEF metal, are checked.
- The SRAM's power, which comes from its typical view.

9 Open items
============

The following items are still open, each with its figure, run and cause. The
first two stand in ``signoff/pending``, and the last is a known weakness.

- The top's die is 45,417 um2 against the 40,000 um2 goal (run 21). The
  SRAMs stand upright, 33.6 um high, because turned ones cannot be routed
  clean in this kit (runs 10, 11 and 12). Turned, an SRAM's 24 nm M4 pins
  stand 24 nm from the ends of its 96 nm M4 rails, which no access metal on
  the kit's M4 clears.
- The top starts at 26.3 % utilization against the requirements' 52 % (run
  12). Upright SRAMs set the strip's height and cap the top near 29 %, and
  turned ones, which start it at 51.9 %, left 2,404 router markers at their
  pin edges (run 10).
- Hold repair at the top adds 271 cells (run 20; 2,360 in release 1.0): 106
  before the realigner's capture registers, which capture partition outputs
  whose registers stand only a few ps behind them, 80 before partition
  inputs on the adc data of lanes 0 to 2 in shift mode, 37 at the ring
  port's registers and 29 at scan hops. It misses no target.

10 Release 1.2
==============

Release 1.2 keeps a channel's pending block start for up to 120 core_clk
cycles instead of 96, so that the four lanes' block starts may reach the
realigner up to 120 cycles apart (119 at the pins, whatever the lanes'
phases). Each lock then allows at most 250 - S cycles of eq_ready low in
total at a skew S at the realigner, 130 at a skew of 120 (specification,
section 5.2, and interface specification, section 2). The change is an ECO on
release 1.1's routed top: 16 cells added and 16 removed in the block
realigner and 78 nets rerouted, with no pin, port, clock, mode, register or
memory changed and the partition untouched (run 23).

``make handoff-eco`` builds release 1.2's views into ``build/handoff_eco/``,
with the same files, reads and manifest as release 1.1's. The top's GDS,
routed netlist, SPEF, LEF and SDC come from the ECO's final database, and the
partition's views are release 1.1's. The manifest names the ECO and the
database that it started from. Every figure of sections 1 to 9 holds for
release 1.2 within the following changes (run 23 against run 21).

==========================================  ==================  ==================
Figure                                      Release 1.1         Release 1.2
==========================================  ==================  ==================
Start window at the realigner, cycles       96                  120
Pin skew always matched, cycles             95                  119
eq_ready low per lock, no skew / largest    250 / 154           250 / 130
Top cells (final) and cell area, um2        11,454, 1,555.8     11,454, 1,555.8
Top setup, func SS, ps                      +51.5               +51.4
Top hold, func FF and shift FF, ps          +10.8, +10.3        +11.0, +10.4
Flat setup SS, flat hold FF, ps             +26.0, +10.9        +27.2, +11.0
Flat core_clk skew and insertion, SS, ps    81.6, 378.5         81.2, 378.5
Top port skew, SS, ps                       38.6                38.8
Top power, mW                               91.084              91.086
Top static drop, VDD, %                     1.10                1.10
==========================================  ==================  ==================

The manifest's "made by" lines name the top's scripts; the ECO's final,
abstract and GDS stages run the same scripts on the ECO's database. The
specification, section 11, gives the ECO's sign-off configuration and goals,
and its open items, the die area and the start utilization of release 1.1,
stand in ``signoff/pending`` under the ECO's name.

11 The 1 GHz grade
==================

Release 1.3 is a 1,000 MHz speed grade of release 1.2 that drops in for it:
the same ports, pins, outline, SRAM and partition places and power hookup,
with core_clk and fclkN at 1.000 ns and the port budgets of the interface
specification, section 1.3. Its function, cycle counts and back-pressure
budget are release 1.2's. Both levels are new layouts (runs 25 and 26), in
RVT, LVT and SLVT cells, so a chip that takes the grade needs the SLVT
cells' abstract (``asap7sc7p5t_28_SL_1x_220121a.lef``) and layout
(``asap7sc7p5t_28_SL_220121a.gds``) beside the RVT and LVT ones.

``make handoff-fast`` builds the grade's views into ``build/handoff_fast/``
with the same files, reads and manifest as release 1.1's: both levels'
GDS, routed netlists and SPEF, the partition's LEF and its Liberty views by
mode (func, shift) and corner (SS, TT, FF), each written in a session of its
own, the top's LEF, and each level's constraints by mode, written from
``constraints/dawlish_channel_fast.*`` and ``constraints/dawlish_top_fast.*``.
The partition's abstract equals release 1.1's in outline and in every pin
(``make fast-lef``), so the top's slots take either grade. The manifest
names the grade's folders. The following figures compare the grade with
release 1.2 (run 27 against run 23).

==========================================  ==================  ==================
Figure                                      Release 1.2         Release 1.3
==========================================  ==================  ==================
core_clk and fclkN period, ns               1.176               1.000
Partition cells (final) and area, um2       20,830, 3,989.2     21,263, 4,014.7
Partition SLVT share                        0 %                 2.3 %
Partition setup SS, hold FF, ps             +55.5, +12.9        +31.1, +11.5
Top cells (final) and cell area, um2        11,454, 1,555.8     10,265, 1,520.5
Top SLVT share                              0 %                 5.4 %
Top setup SS, hold FF (shift), ps           +51.4, +10.4        +71.0, +4.1
Flat setup SS, flat hold FF, ps             +27.2, +11.0        +30.1, +7.6
Flat core_clk skew and insertion, SS, ps    81.2, 378.5         59.8, 359.5
Forwarded clock, worst lane, ps             101.7               95.0
Data-minus-clock spread, worst lane, ps     41.9                18.0
Top port skew, SS, ps                       38.8                37.1
Partition power at TT, mW                   7.329               8.602
Top power at TT, mW                         91.086              106.380
SRAM power for the drop analysis, mW        2.0                 2.35
Static drop, partition and top, VDD, %      0.16, 1.10          0.22, 1.28
==========================================  ==================  ==================

The top's hold in shift at FF is +4.1 ps on the partition's timing view,
from adc2_data[9] to u_channel2's pin, and +7.6 ps flat; a chip that adds
delay on the lane clocks inside its own routing should read it flat. The
top's die area and its start utilization stand in ``signoff/pending`` under
the grade's name, as release 1.1's do.

12 Release 1.4
==============

Release 1.4 lays the 1 GHz top out again in place, with its hold repaired
once on the extracted wires and its threshold voltage recovered
(specification, section 12.3.2). Its ports, pins, outline, SRAM and
partition places, power hookup, constraints, function and the 1 GHz
partition with all its views are release 1.3's, so the hand-off differs
only in the top's GDS, routed netlist, SPEF and LEF. ``make handoff-fast``
builds release 1.4's; release 1.3's comes from its release commit,
94c0cd2. The following figures compare the two tops (run 30 against run 27;
own-cell leakage of release 1.3 from run 28).

========================================  ====================  ====================
Figure                                    Release 1.3           Release 1.4
========================================  ====================  ====================
Top cells (final) and cell area, um2      10,265, 1,520.5       10,332, 1,456.5
Top hold repair cells                     1,237                 102
Top SLVT cells and share                  557, 5.4 %            307, 3.0 %
Top setup SS, hold FF (shift), ps         +71.0, +12.8 (+4.1)   +13.0, +0.2 (+1.5)
Flat setup SS, flat hold FF (shift), ps   +30.1, +12.8 (+7.6)   +9.1, +0.9 (+7.8)
Flat tx_in and eq_ready setup, SS, ps     +53.0, +101.3         +59.4, +102.7
Flat core_clk skew and insertion, SS, ps  59.8, 359.5           73.9, 374.8
Top port skew, SS, TT, FF, ps             37.1, 27.7, 22.9      47.0, 45.0, 43.3
Top clock slew at TT, ps                  40.1                  50.1
Forwarded clock, worst lane, ps           95.0                  95.0
Data-minus-clock spread, worst lane, ps   18.0                  42.2
Top power at TT, own logic, mW            106.38, 9.09          106.31, 9.01
Top leakage at TT, own cells, mW          1.0448, 0.0136        1.0379, 0.0067
Static drop, top, VDD and VSS, %          1.28, 1.16            1.28, 1.17
========================================  ====================  ====================

The top's hold at FF is +0.2 ps in func and +1.5 ps in shift at sign-off,
beyond the SDC's 8 ps hold uncertainty, and +0.9 ps flat: the repair margin
is 0 ps, derived from the layout, so a chip that adds delay on the lane or
core clocks inside its own routing should read the top flat. The
pass-through's clock gates and valid registers take their clock two tree
levels up, behind one branch buffer, 43.3 to 47.0 ps ahead of the registers'
mean arrival; tx_in's input budget counts from that mean as before. The
top's die area and its start utilization stand in ``signoff/pending`` under
the grade's name, as release 1.3's do.

13 Release 1.6
==============

Release 1.6 mends the channel partition in both speed grades, and the
partition views of every hand-off hold it. The pins, outlines, budgets and
port constraints are unchanged; the 1 GHz partition's abstract equals
release 1.1's in outline and all 196 pins (``make fast-lef``). At the
ports:

- STATE's bit 2 reads 1 exactly while its state code is TRACK. The
  rx_locked pin follows the state one core_clk edge later, as rx_valid and
  rx_data follow their advance.
- A weak-limit exit takes effect at the advance that decides it, so the
  pairs that SEARCH ignores after it do not depend on the lane's gaps.
- Each lane FIFO pointer crossing inside the partition is bounded to half a
  period; nothing at the pins depends on it.

Every level is laid out again, and the figures of sections 1 to 12 name
the runs that made them, before the mend. The figures of the four
hand-offs in release 1.6 are given in the following table (run 41, equal
to run 38).

========================================  =================  =================  =================  =================
Figure                                    ``handoff``        ``handoff_eco``    ``handoff_fast``   ``handoff_fast_eco``
========================================  =================  =================  =================  =================
Top setup SS, hold FF (shift), ps         +41.6, +10.5       +41.6, +10.5       +18.7, +2.4        +18.1, +2.1
                                          (+8.0)             (+8.0)             (+5.8)             (+6.9)
Flat setup SS, hold FF (shift), ps        +23.1, +10.6       +22.9, +10.6       +4.7, +3.2         +3.7, +2.9
                                          (+10.6)            (+10.6)            (+6.3)             (+7.0)
Flat core_clk insertion and skew, SS, ps  407.4, 75.9        407.4, 75.9        407.6, 77.6        408.3, 77.6
Forwarded clock and spread, worst, ps     103.6, 28.7        103.6, 28.7        94.1, 6.5          94.1, 6.5
Top clock slew at TT, ps                  47.9               47.9               56.6               56.6
Top cell area, um2, and power at TT, mW   1,566.7, 91.35     1,566.7, 91.35     1,652.4, 107.57    1,652.4, 107.58
Static drop, both levels added, %         1.276              1.276              1.504              1.504
========================================  =================  =================  =================  =================

The 1 GHz top keeps 2 ps of hold margin beyond the SDC's uncertainty, so
that the metal-only ECO, which moves clock arrivals by up to 1.31 ps, keeps
hold at FF. Its flat hold at FF is still only +2.9 ps, so a chip that adds
delay on the lane or core clocks inside its own routing should read the
top flat.
