.. ===========================================================================
.. specification.rst : Dawlish-SYNC design specification
.. ===========================================================================

==============================
Dawlish-SYNC specification
==============================

1 Design
========

Dawlish-SYNC is the receive synchronizer of a four-channel 60 GHz backhaul
modem. Each bonded channel delivers two 8-bit I/Q samples per cycle on its own
forwarded clock. A channel partition captures the samples, finds the Golay
preamble, estimates coarse timing, frequency and phase, derotates every sample
with a phase accumulator and two pipelined CORDIC rotators, and tracks phase and
timing from slicer decisions and the guard interval (GI) of each 512-symbol
block. The top holds one block per channel in a pair of SRAMs, realigns the four
channels to one block boundary and hands 8 samples per cycle to the equalizer
over valid/ready. A 256-bit transmit bus crosses the top through exactly two
flop stages. A register ring on its own clock reaches a node in each partition
and one in the top.

The block is built in ASAP7 for 850 MHz (1.176 ns) at the slow corner (SS,
0.63 V, 100 C), with hold checked at the fast corner as well. It is hardened in
two levels. The channel partition ``dawlish_channel`` is hardened once and
placed four times (``u_channel0`` to ``u_channel3``, west to east). The top
``dawlish_top`` holds the partitions, eight 128x64 1R1W SRAMs and its own logic.

The port lists, the ring frame and the register map are given in the interface
specification (Dawlish-SYNC interface specification). This document gives the
function, the numbers that verification needs, the budgets and the floorplan.

1.1 Targets
-----------

The targets of the design are listed in the following table.

=====================================  ==========================================
Target                                 Value
=====================================  ==========================================
Throughput                             2 samples per core_clk cycle per channel
Core clock                             850 MHz, setup uncertainty 35 ps, hold 8 ps
Ring clock                             125 MHz, setup uncertainty 250 ps
core_clk skew, flat                    at most 100 ps across partitions and top
core_clk insertion, flat               at most 595 ps
Forwarded clock, pin to capture flop   at most 150 ps
Data-minus-clock spread, per lane      at most 60 ps over 33 bits
Starting utilization                   58 % per partition, 52 % at the top
Channels between partitions            at most 12 um
Routing layers                         M1-M6 in a partition, M1-M7 at the top
SLVT share                             at most 32 % of cells per level
Static IR drop                         3 % per rail: 0.75 % partition, 2.25 % top
Cells                                  18,524 per partition, 5,591 top, 79,687
=====================================  ==========================================

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The clocks are listed in the following table. Every clock name is also its
port name. All functional clocks are asynchronous to each other.

=========  ======================  ===================  =========  ==========
Clock      Top port                Partition port       Period     Mode
=========  ======================  ===================  =========  ==========
core_clk   core_clk (north)        core_clk (north)     1.176 ns   func
fclk0-3    fclk0 to fclk3 (south)  fclk (south)         1.176 ns   func
ring_clk   ring_clk (west)         ring_clk (west)      8.0 ns     func
scan_clk   scan_clk (north)        scan_clk (north)     10.0 ns    shift
=========  ======================  ===================  =========  ==========

2.2 Modes
---------

There are two modes. In ``func``, test_mode and scan_en are 0. In ``shift``,
test_mode and scan_en are 1, and every flop is clocked by scan_clk through a
``clock_mux`` at the root of each clock domain of the level that owns the flops.
The partition has three such muxes (core_clk, fclk, ring_clk) and the top two
(core_clk, ring_clk). fclk has no mux at the top, to keep its insertion short.
The SRAM clock pins take the top's muxed core_clk and hang on the register tree.

2.3 Resets
----------

Each clock domain has its own active-low reset, asynchronous at the pin:
core_rst_n, ring_rst_n and fclk0_rst_n to fclk3_rst_n at the top, and
core_rst_n, ring_rst_n and fclk_rst_n in a partition. The top's core_rst_n and
ring_rst_n also drive the partitions' pins of the same names, and fclkN_rst_n
drives fclk_rst_n of u_channelN.

Each reset is synchronized in its own domain by a ``reset_synchronizer``, which
asserts at once, releases after two flops, is held released while test_mode is
1 and is on no scan chain. Every other flop uses a synchronous reset from that
output, because no ASAP7 scan flop has an asynchronous reset. What a reset of
one domain alone does is given in section 7.

3 Data formats
==============

3.1 Samples
-----------

A sample is a complex number with 8-bit two's complement I and Q. An ADC word
(adc_data, 32 bits) carries two consecutive samples. Sample 0 is the earlier one
and stands in the low half, and in each sample I is below Q.

========  =========  =========  =========  =========
Word      [31:24]    [23:16]    [15:8]     [7:0]
========  =========  =========  =========  =========
adc_data  Q1         I1         Q0         I0
========  =========  =========  =========  =========

An rx word (rx_data, 40 bits) carries two derotated samples with 10-bit two's
complement I and Q in the same order: I0 in [9:0], Q0 in [19:10], I1 in [29:20]
and Q1 in [39:30]. The equalizer word eq_data[159:0] carries the rx words of
the four channels of one block position, channel c in eq_data[40c+39:40c].

3.2 Frame format
----------------

A frame consists of a preamble followed by blocks. The preamble is eight
repetitions of Ga128 and then one Gb128, the end-of-preamble marker, 1,152
symbols in all. Preamble symbols are real (+1 or -1) and carry no rotation.

A block has 512 symbols x(k), k = 0 to 511. The first 64 symbols are the guard
interval, x(k) = Ga64(k), and the other 448 carry data, either BPSK (+1 or -1) or
QPSK ((+/-1 +/- j)/sqrt(2)). The symbol sent is x(k) j^k, the usual pi/2
rotation, counted from the first symbol of each block. Block 0 starts with the
symbol after the marker. The receiver samples at one sample per symbol.

3.3 Golay sequences
-------------------

The sequences are defined by the recursion of the efficient Golay generator.
With a_0(n) = b_0(n) = 1 for n = 0 and 0 otherwise, stage k gives

   a_k(n) = w_k a_{k-1}(n) + b_{k-1}(n - D_k)

   b_k(n) = w_k a_{k-1}(n) - b_{k-1}(n - D_k)

and Ga(n) = a_K(n), Gb(n) = b_K(n), for n = 0 to 2^K - 1. The delays and
weights are given in the following table.

========  ===  =========================  =============================
Sequence  K    Delays D_1 to D_K          Weights w_1 to w_K
========  ===  =========================  =============================
Ga128     7    1, 8, 2, 4, 16, 32, 64     -1, -1, -1, -1, +1, -1, -1
Gb128     7    1, 8, 2, 4, 16, 32, 64     -1, -1, -1, -1, +1, -1, -1
Ga64      6    2, 1, 4, 8, 16, 32         +1, +1, -1, -1, +1, -1
========  ===  =========================  =============================

The following hexadecimal strings were computed from the recursion. Symbol 0 is
the most significant bit, and a 1 stands for -1.

=======  ==================================
Ga128    6af365fc950c65fc950c9a03950c65fc
Gb128    6af365fc950c65fc6af365fc6af39a03
Ga64     e414e4eb1bebe4eb
=======  ==================================

3.4 Sample numbering
--------------------

Inside a partition the samples are numbered at the rotator input register
(section 4.2): the pair loaded there for the m-th time since the core reset
holds samples 2m and 2m + 1. The aligner's moves (section 4.3) change which ADC
samples appear, never this numbering.

4 Channel partition
===================

4.1 Units
---------

The partition's units are listed in pipeline order in the following table.

=====================  =================  ============================================
Unit                   Clock              Function
=====================  =================  ============================================
lane_fifo              fclk, core_clk     capture flops, 8-entry flop FIFO, Gray
                                          pointers, overflow count
sample_aligner         core_clk           two-sample holdover, timing moves
golay_correlator       core_clk (gated)   matched filters for Ga128 and Gb128
acquisition_control    core_clk           peaks, repeats, marker, coarse frequency
                                          and phase, TRACK entry
phase_accumulator      core_clk           24-bit phase, step register
cordic_rotator (x2)    core_clk (gated)   CORDIC_STAGES micro-rotations, one a cycle
tracking_loop          core_clk           pi/2 removal, slicer, phase error,
                                          PI loop filter
guard_timing_detector  core_clk (gated)   early, on-time and late GI correlation,
                                          timing moves, lock detector
channel_registers      ring_clk,          staging and committed copies, commit and
                       core_clk           snapshot handshakes, status
ring_node              ring_clk           ring frame service
=====================  =================  ============================================

CORDIC_STAGES is the sizing parameter of the partition. It is set once in
``dawlish_channel`` and never overridden at an instance. Throughput is two
samples per cycle for every value from 10 to 14. It is 14: the first synthesis
gave 18,054 cells a partition at 12 stages, each stage adds about 250, and
even 14 leaves the design below the first estimate of 116,000 cells, so the
largest accepted value comes nearest (run record 01). The sizes measured at
RTL freeze are the planned size, and the specification's cell limits are
ceilings at twice them. The loop bound is then 20
cycles.

4.2 Pipeline and advance
------------------------

The aligner's output register is the rotator input register. It holds one pair
and a valid bit. In every cycle in which that bit is set, the pipeline
advances: the phase accumulator, both rotators, the tracking loop, the GI
detector, the correlator, the block position and the rx output register all
load at the same clock edge, and the pair moves on. In a cycle without a valid
pair nothing behind the rotator input moves. Each correction therefore acts
once, after a fixed number of pairs, and the content of rx_data depends only on
the ADC samples, the register settings and the preamble's position, never on
where gaps fall.

The loop is bounded at CORDIC_STAGES + 6 cycles when pairs arrive in every
cycle, and at CORDIC_STAGES + 6 advances in general. Counted from the edge at
which a pair is loaded into the rotator input register, it reaches the rotator
outputs after CORDIC_STAGES edges, and then takes the following steps.

====  ====================================  ==========================
Edge  Register loaded                       Unit
====  ====================================  ==========================
S+1   phase error of each sample            tracking_loop
S+2   pair sum, GI or data select           tracking_loop
S+3   proportional term and integrator      tracking_loop
S+4   correction                            tracking_loop
S+5   step = 2 fw + correction + t 2^22     phase_accumulator
S+6   accumulator += step                   phase_accumulator
====  ====================================  ==========================

S is CORDIC_STAGES. The accumulator after edge S+6 is the phase of the pair
that follows, so the pair loaded S+6 advances after the first one is the first
that the correction rotates.

4.3 Lane FIFO
-------------

The ADC word and valid are registered at the south pins by capture flops on
their own fclk branch, then written into an 8-entry FIFO of 32-bit words when
valid is 1. Write and read pointers are 4-bit binary counters with Gray copies,
and each Gray pointer crosses into the other domain through a two-flop
synchronizer. The read side is in core_clk.

*Depth.* With both clocks at 1.176 ns and one word each cycle, a word becomes
visible to the reader at most 3 core_clk cycles after it is written (Gray
register, two synchronizer flops and the phase between the clocks), so the
reader holds at most 3 words in steady state. The writer sees the read pointer
at most 3 fclk cycles late, so it counts at most 6 entries in use. Eight entries
leave 2 entries of margin. These 2 entries absorb the cycles in which the
aligner does not read (section 4.4): 4 repeats without a spare input cycle, or
2 cycles of jitter between the clocks.

The count of 6 allows a full period for the phase in each direction. Because
both clocks have the same period, the two phases add up to one period when the
pointer paths take no time, and a path delay d adds to its direction's phase.
The two phases therefore stay within the two periods allowed as long as the
write and read pointer paths together take at most one period. A pointer path
runs from the Gray register's clock pin to the setup point of the other side's
first synchronizer flop, clock latency aside. The constraints bound each
pointer path, and each alive flag's path with it, to half a period: 588 ps at
1.176 ns and 500 ps in the 1 GHz grade (section 12). A pair of paths longer
than one period adds an entry in use at some phases, and each further period
adds another.

*Accepted rate.* The design accepts at most one word per core_clk cycle on
average, over any window of 64 cycles, with bursts of up to 2 words beyond
that. Lane and core clocks share a reference, or the lane's valid has gaps. A
lane that delivers more overflows.

*Overflow.* A valid word that arrives while the writer counts 8 entries in use is
dropped. The first word of each run of dropped words toggles an overflow flag,
which crosses to core_clk by a synchronizer. The channel then leaves TRACK
(section 4.10) and counts the event in its status (EVENTS).

*Flush.* Each side has an alive flag, set while its own synchronized reset is
released, and passes it to the other side through a bit synchronizer. A side
is flushed (pointers held at 0, no read or write) until its own reset is
released and it sees the other side's alive flag. A write-side flush therefore
flushes the read side about 3 cycles later, and the channel leaves TRACK when
the read side sees it. Each alive flag stays low for at least 12 cycles of its
own clock from the first edge of its reset, and a side clears its pointers one
cycle after its flag falls, so that a reset shorter than the synchronizer's
latency is still seen by the other side before it resumes.

4.4 Sample aligner
------------------

The aligner turns the FIFO words into the sample stream of the rotator input
register. It holds at most two samples between pairs, and reads a FIFO word
when it holds fewer than two, or exactly two when a drop is due. It loads the
rotator input register whenever it can build a pair, so at most one pair a
cycle.

A move shifts the stream by one sample. A drop discards the oldest held sample
before the pair is built, so it consumes one extra sample and can cost one
bubble. A repeat builds the pair from the previous pair's sample 1 and the
oldest held sample, so it consumes one sample less, and two repeats free one
FIFO read. Moves come from two sources:

- the TRACK entry (section 4.6), which may ask for one drop at a given sample
  number;
- the GI detector (section 4.9), which adds +1 (drop) or -1 (repeat) to a signed
  count of pending moves, 4 bits and saturating.

A pending move is applied to the pair at block position 160 (section 4.10), one
move a block. Moves add up without limit in both directions. A drop that finds
fewer than three samples waits for them, so the pair at position 160 is always
the one that carries the move.

4.5 Golay correlator
--------------------

The correlator computes, for every sample n at the rotator input,

   ca(n) = sum over m = 0 to 127 of Ga128(m) r(n - 127 + m)

and cb(n) likewise with Gb128, where r is the complex sample. It is the
efficient Golay correlator: with A_0 = B_0 = r,

   A_k(n) = w_k A_{k-1}(n - D_k) + B_{k-1}(n)

   B_k(n) = w_k A_{k-1}(n - D_k) - B_{k-1}(n)

for k = 1 to 7 with the delays and weights of Ga128, and ca = A_7, cb = B_7.
An input of -128 enters as -127, so that the inputs are symmetric. Each stage
has one delay line of D_k samples and widens I and Q by one bit, so ca and cb
are 15-bit and never overflow. Both sample phases are computed in each cycle. Delay lines
hold 1,648 bits for I and as many for Q.

The correlator and its delay lines are clocked by a clock gate that opens on an
advance while the channel is in SEARCH or ACQUIRE. Its outputs are registered,
and the magnitude

   M = max(abs(I), abs(Q)) + min(abs(I), abs(Q)) / 2 (truncated)

is formed for ca and cb of both phases in a further registered stage (16-bit).
The correlator's outputs in the advance of pair m are those of pair m - 8. The
acquisition numbers samples as at the rotator input, allowing for that latency.

4.6 Acquisition
---------------

The acquisition control works on the magnitudes M(ca) and M(cb) of every sample
and the ring's peak threshold T_p (16-bit).

*SEARCH.* SEARCH ignores the 64 pairs that advance after its entry, which
flushes the delay lines. An ACQUIRE failure at pair m_f is decided in the
advance of pair m_f + 8, so the first pair that SEARCH then evaluates is
m_f + 73. A sample with M(ca) >= T_p opens a window of 8 samples that
starts with it. The sample with the largest M(ca) in the window (the earlier on a
tie) is the first peak. The channel enters ACQUIRE with one peak.

*ACQUIRE.* The next peak is expected exactly 128 samples after the last one.
At that sample:

1. if M(cb) >= T_p and M(cb) > M(ca), it is the marker. With at least five peaks
   (four angle differences) the channel prepares TRACK; with fewer it returns
   to SEARCH;
2. otherwise, if M(ca) >= T_p, it is another peak;
3. otherwise the channel returns to SEARCH.

*Angles.* The angle of ca at each peak, and of cb at the marker, is computed by
an iterative vectoring CORDIC. Its input is the 15-bit I and Q. A pre-rotation
by 180 degrees makes x >= 0 (x = -I, y = -Q, angle 0x8000 when I < 0). Then 14
iterations i = 0 to 13 run, one a cycle, on 18-bit x and y:

- y >= 0: x += y >>> i, y -= x >>> i, angle += atan(i)
- y < 0: x -= y >>> i, y += x >>> i, angle -= atan(i)

where both updates use the values before the iteration. Angles are 16-bit
unsigned, with 2^16 for a full turn. The atan table is the following
(2^16 units, rounded).

===  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==
i    0     1     2     3     4    5    6    7   8   9   10  11  12  13
===  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==
atn  8192  4836  2555  1297  651  326  163  81  41  20  10  5   3   1
===  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==

*Coarse frequency.* Each new peak's angle minus the previous peak's angle, taken
modulo 2^16 as a signed number, is one difference. The last four differences
are kept. At the marker, the frequency word is

   fw = (d_1 + d_2 + d_3 + d_4) >>> 1

as a 24-bit signed number in units of 2^-24 turn per sample. The peak spacing
of 128 samples limits the range to abs(fw) < 2^16. The specified range of
frequency offset is abs(fw) <= 52,428 (1/320 of the sample rate, 5.3 MHz at
1.7 GS/s).

*Coarse phase and timing.* Let n_m be the sample number of the marker peak. Block
1 starts at sample n_b = n_m + 513, and the angle of cb at the marker is the
carrier phase at sample n_m - 63.5. The accumulator's phase for sample n_b is

   acc_init = (angle_m << 8) + (fw << 9) + (fw << 6) + (fw >>> 1)

modulo 2^24 (576.5 fw). The boundary pair is the pair numbered m_b = n_b / 2,
rounded down. When n_b is odd, that pair is built with a drop, so that it starts
with the ADC sample that would have been numbered n_b. Block 0 is not
delivered.

*TRACK entry.* At the advance that takes pair m_b - 1 into the rotators, the
accumulator is loaded with acc_init, fw with the estimate and
the step register with 2 fw, and the loop integrator is cleared. The next pair
is the boundary pair. It gets block position 0, the channel enters TRACK and
rx_locked is set.

4.7 Phase accumulator
---------------------

The accumulator (acc) and the step register are 24 bits, in units of 2^-24
turn. acc is the phase of the next pair to be rotated. On each advance,
acc <= acc + step, and the rotators take the pair with the old acc: sample 0 is
rotated by -acc and sample 1 by -(acc + fw). The tracking loop writes
step <= 2 fw + correction + t 2^22 on each advance in TRACK, where t is the
quarter turn of the GI detector (section 4.10), 0 to 3 and 0 on most advances.
Outside TRACK step holds 2 fw, and fw keeps its last estimate (0 after core
reset). All additions wrap modulo 2^24.

4.8 CORDIC rotators
-------------------

Each of the two rotators rotates one sample by the negative of its phase in
CORDIC_STAGES pipeline stages, one micro-rotation a stage.

*Stage 1.* The phase is theta = acc (sample 0) or acc + fw (sample 1), and
only theta[23:6] (18 bits) is used. The quadrant q = (theta + 2^15)[17:16]
selects a pre-rotation by -q x 90 degrees, applied to (x, y) = 8 I, 8 Q:
q = 0 gives (x, y), 1 gives (y, -x), 2 gives (-x, -y) and 3 gives (-y, x). The
residual angle is z = -(theta - q 2^16), an 18-bit signed number within
[-2^15, 2^15]. The first micro-rotation (i = 0) follows in the same stage.

*Micro-rotation i.* With d = +1 for z >= 0 and -1 otherwise:
x' = x - d (y >>> i), y' = y + d (x >>> i), z' = z - d atan(i), on 14-bit x and
y and 18-bit z. The atan table for i = 0 to 13 in 2^18 units is the following.

===  =====  =====  =====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==
i    0      1      2      3     4     5     6    7    8    9   10  11  12  13
===  =====  =====  =====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==
atn  32768  19344  10221  5188  2604  1303  652  326  163  81  41  20  10  5
===  =====  =====  =====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==

*Output.* After stage CORDIC_STAGES, the rotated sample is x >>> 2 and y >>> 2,
saturated to [-511, 511]. The gain is 2 K, where K is the CORDIC gain
(1.646760 for 14 stages, 3.2935 in all), and the residual angle error is at most
atan(2^(1 - CORDIC_STAGES)). Saturation takes effect only above a magnitude of
155 at the input, which the ADC corners reach alone.

The rotators' stage registers load on each advance, through one clock gate for
each rotator whose enable is the advance.

4.9 Tracking loop
-----------------

The loop takes the rotated samples z = (I, Q) with their block position p and
sample phase s, so symbol index k = 2p + s.

*pi/2 removal.* z' = z (-j)^k: for k mod 4 = 0, 1, 2, 3, z' is (I, Q),
(Q, -I), (-I, -Q) and (-Q, I).

*Phase error.* With sgn(v) = +1 for v >= 0 and -1 otherwise, each sample's error
e is 11-bit:

- GI (p < 32): e = Ga64(k) Q';
- data, BPSK: e = sgn(I') Q';
- data, QPSK: e = sgn(I') Q' - sgn(Q') I'.

Samples of pairs that entered before TRACK give e = 0. The pair sum
E = e_0 + e_1 is 12-bit.

*Loop filter.* With the ring's shifts kp and ki (4 bits each):

   P <= E << kp (24 bits, wrapping)

   I <= I + (E << ki) (32 bits, wrapping)

and one advance later

   correction <= P + (I >>> 8) (24 bits, wrapping)

where I on the right is the value just written. While the channel is not in
TRACK the correction register loads 0, and the integrator is cleared at the
entry advance, so the first step of every TRACK is 2 fw and nothing of an
earlier lock carries over. Then
step <= 2 fw + correction. The reset values kp = 6 and ki = 5 give a loop that
settles in about 300 pairs at the nominal input amplitude of 64.

4.10 GI detector, moves and lock
--------------------------------

The GI detector correlates each block's GI at three sample offsets o = -1, 0 and
+1 from the block boundary:

   C(o) = sum over k = 0 to 63 of Ga64(k) z(k + o) (-j)^k

where z(k) is the rotated sample at symbol index k of the block, and z(-1) is
the last sample of the previous block, taken as 0 in the first block after a
TRACK entry. I and Q of C are 17-bit, and M(o) is the magnitude of 4.5. The
detector is clocked by a clock gate that opens on advances from block position
255 to position 36.

The detector decides once a block, at the advance that takes the pair at block
position 40 from the rotators:

- if M(+1) > M(0) and M(+1) >= M(-1), the signal is late, and one drop is added
  to the pending moves;
- else, if M(-1) > M(0), the signal is early, and one repeat is added;
- the block is weak if max(M(-1), M(0), M(+1)) < T_g, the ring's GI threshold.

Moves are issued in weak blocks too. The count of consecutive weak blocks is
4 bits and saturating, is cleared at each TRACK entry and by a block that is
not weak, and keeps its value when the channel leaves TRACK.

*Quarter turns.* The loop's slicer cannot tell a BPSK phase from one turned by
180 degrees, nor a QPSK phase from one turned by 90. A timing slip leaves the
samples one symbol off until the move, so the pi/2 removal of section 4.9 turns
them by a quarter in that stretch, and the loop can settle a half or a quarter
turn off after the move. The GI is known, so the angle of its correlation is
the carrier phase left after derotation, without that ambiguity. Each decision
therefore turns the phase by whole quarters.

The winning offset is o = +1 for a late block, -1 for an early one and 0
otherwise, and m is +1, -1 or 0 likewise. The quadrant q of C(o) is given in
the following table, where I and Q are those of C(o). A point on a diagonal
goes to the I axis, and C(o) = 0 gives q = 0.

=================  ========  ===
Magnitudes         Sign      q
=================  ========  ===
abs(Q) <= abs(I)   I >= 0    0
abs(Q) > abs(I)    Q > 0     1
abs(Q) <= abs(I)   I < 0     2
abs(Q) > abs(I)    Q < 0     3
=================  ========  ===

The decision gives the turn t = (q - m) modulo 4, with q taken as 0 in a weak
block. At the next advance the step register loads 2 fw + correction +
t 2^22, so from the second advance after the decision the accumulator carries
t quarter turns more. A move of the GI detector is turned back in the same
way, with t = m modulo 4 entering the step register at the advance that takes
the pair at block position 158 into the rotators, so the pair at position 160,
which carries the move, is the first to be rotated with it. On every other
advance t is 0. Between the decision and the move the loop then sees the
phase left from the GI, within 45 degrees either way, and after the move it
sees the same phase with the samples in step.

The block position counts pairs from 0 to 255 on each advance in TRACK.
Position 0 is the first pair of a block and is flagged by rx_block_start.

*Leaving TRACK.* The channel returns to SEARCH at once, and clears rx_locked,
when its lane is flushed or overflows, when no pair has advanced for more than
256 cycles, or when a weak block brings the count of consecutive weak blocks to
the ring's weak limit L_w or above (0 disables this rule). An L_w lowered to
the count already reached or below therefore ends the lock at the next weak
block. Pending moves are cleared when the channel leaves TRACK. A lane flush
or overflow in SEARCH or ACQUIRE restarts SEARCH as well, and abandons a
prepared TRACK entry. After the marker the channel stays in ACQUIRE until the
entry.

4.11 Channel states
-------------------

The channel states are listed in the following table.

=======  ==============================================  ====================
State    Action                                          Leaves to
=======  ==============================================  ====================
IDLE     waits for its settings; correlator stopped      SEARCH when the
                                                         committed enable is 1
SEARCH   looks for the first peak                        ACQUIRE
ACQUIRE  follows peaks to the marker                     TRACK, SEARCH
TRACK    delivers rx words, tracks phase and timing      SEARCH
=======  ==============================================  ====================

A committed enable of 0 returns every state to IDLE at once. rx_valid is 1
only in TRACK, on the advance of a pair that entered the rotators in TRACK.

4.12 Registers and handshakes
-----------------------------

Each register group has a staging copy and a committed copy in ring_clk. Ring
writes land in staging. A write to COMMIT copies staging to committed and
toggles a request, which core_clk synchronizes and answers with an
acknowledge toggle. The core loads the committed copy only on that request, and
the committed copy does not change until the acknowledge has returned, so the
crossing is qualified by the request's synchronizer. A COMMIT while a transfer
is in flight is refused with the error bit.

After its own reset the core sets a request-pending flag, which crosses to
ring_clk. The ring side answers a pending flag with a transfer of the committed
copy, as it answers a COMMIT, and the core clears the flag only when the copy
has been loaded. The flag is core state and no ring reset clears it, so a ring
reset that overlaps the request delays the transfer and never loses it. The
channel leaves IDLE only after the load.

Status is captured by the same kind of handshake. A write to SNAPSHOT toggles a
request, and the core copies its status into held registers and answers. Reads
of status registers return the held copy once the answer has arrived, and 0
before.

Both ends of each toggle pair are reset by their own domain's reset and by a
synchronized copy of the other's, so that no reset alone makes a toggle. To
make even the shortest core reset visible in ring_clk, the core's alive flag
rises 64 core_clk cycles after its release, and the ring's 3 ring_clk cycles
after its own. A COMMIT while the ring end waits for the pair to run is
deferred, not refused: the committed copy is updated, busy reads 1, and the
transfer starts when the pair runs.

*Commit against the loop.* The core loads a committed copy at one clock edge.
A loop filter step at that edge uses the old kp and ki, and every later step
the new ones. The accumulator is never written by a commit.

5 Top
=====

5.1 Units
---------

The top owns the following units.

=================  ==========================================================
Unit               Function
=================  ==========================================================
block_realigner    four write sides and one read side over eight SRAMs
sram_128x64 (x8)   wrapper of the ASAP7 1R1W macro fakeregfile_128x64
output_buffer      four entries, eq_valid/eq_ready, zero words after a drop
pass_through       257 bits in exactly two core_clk stages, data gated by valid
top_registers      node 0 status
ring_node          node 0 of the ring
=================  ==========================================================

5.2 Block realigner
-------------------

Channel c writes each rx word with its block-start flag (41 bits) into a
256-word circular buffer in SRAMs 2c and 2c + 1, at a write pointer that
advances on every rx_valid. Address bit 7 selects the SRAM and bits 6:0 its
row. A channel's write pointer is never reset while it is locked.

*Matching.* A block start of channel c is pending from the cycle its word is
written until it is matched or its age reaches the start window W of 120
cycles (96 in release 1.1). A newer start of a channel replaces its pending
one. When all four channels have a pending start, the four are matched, and
their addresses become the read bases b_c. A start that arrives in the
matching cycle holds the match back one cycle, so that the newer start is the
one matched.

*Start window.* The window is defined at the realigner's input, as cycles
between rx_block_start words: a skew S of up to W = 120 cycles there is
matched, and one of 121 or more never is. Each lane FIFO hands a pair to
core_clk 2 or 3 cycles after it arrives (section 4.3), as set by the lane's
phase against core_clk, so a skew at the pins reaches the realigner up to one
cycle larger or smaller. A pin skew of 119 cycles therefore always matches
(95 in release 1.1). Block starts carry no number, so the window must stay
below half a block: with window W, a real skew S and one of 256 - S look
alike once 256 - S <= W, and at 120 aliasing starts at a skew of 136. The age
counter is 7 bits wide and cannot wrap, because a start clears it and the
pending start clears at 120.

*Reading.* Reading starts when every channel has written four words of the
matched block. Word n of the block (n = 0 to 255) is read from address
b_c + n of every channel in one cycle, only while every channel has written at
least two words beyond it and the output buffer has a free entry. After word
255 the next block is read from the same bases without a new match, because
each channel's next block start lies 256 words after the last.

*Overflow.* A channel whose write would land on the oldest unread word
overflows. The word is not written.

*Drop.* An overflow, or rx_locked low on any channel while a block is matched
or being read, drops the block in progress for all four channels. Once the
first word of a block has been read, every word of it that has not been read yet
is sent as a zero word, so the equalizer always receives whole blocks of 256
words. The drop is counted, pending starts
are cleared, and the realigner waits for four new starts. While any channel is
out of lock and no block is being completed, eq_valid is 0.

*Back-pressure budget.* With every lane delivering a pair each cycle, a cycle
of eq_ready low is never won back. The budget follows from the RTL. A
channel's count holds its words since the block start, including the one in
the read address register. At the first read the earliest channel, S cycles
ahead of the latest, holds S + 4 words, and S + 5 once that read is in
flight. In steady flow the output buffer's four entries are all taken, since
they are sized to the round trip of a registered eq_ready and the SRAM read,
so each cycle of eq_ready low costs exactly one read, one cycle later. The
count reaches 256 after 256 - (S + 5) = 251 - S lost reads, and a word that
arrives at a count of 256 overflows. Each lock therefore allows at most
250 - S cycles of eq_ready low in total: 250 with no skew and 130 at the
largest skew of 120. Release 1.1 gave 152 at its largest skew of 96 and 252
with no skew; by the same derivation, and in simulation of its RTL, its
budgets were 154 and 250. The budget holds for a lock that is matched as its
last start arrives. A lock matched later, as when the zero words of a
dropped block are still being sent while the new starts arrive, begins with
one more word in the earliest channel for each cycle of waiting, and its
budget is smaller by as much.

5.3 SRAM
--------

The wrapper ``sram_128x64`` places one fakeregfile_128x64 (8.36 x 33.6 um,
pins on the west edge, M4). The project's own model of the macro follows the
LEF's pins: rclk, ren_in, raddr_in[6:0], rdata_out[63:0], wclk, wen_in,
waddr_in[6:0], wdata_in[63:0] and wmask_in[63:0]. A write stores the masked
bits of wdata_in at the rising edge of wclk when wen_in is 1. A read returns the
word at the rising edge of rclk when ren_in is 1, one cycle after the address.
With ren_in low, rdata_out keeps its last value. A read of the address being
written in the same cycle returns an unknown word, which the realigner never
does. The realigner writes bits 40:0 and leaves bits 63:41 at 0 with their mask
bits at 0.

5.4 Output buffer
-----------------

The buffer has four entries. A read is issued only against a free entry, which
covers the round trip of a registered eq_ready and the one-cycle SRAM read. A
word offered on eq_data with eq_valid 1 stays unchanged until it is taken by
eq_ready 1 at a rising edge of core_clk. With eq_ready held at 1 and every
lane delivering, the buffer passes one word, 8 samples, in every cycle.

5.5 Pass-through
----------------

tx_in_data and tx_in_valid pass to tx_out_data and tx_out_valid through exactly
two core_clk stages: stage 1 at the west pins and stage 2 at the east pins. The
data flops of each stage are clock-gated by the valid of the stage before, so
tx_out_data holds the last valid word. The valid flops are cleared by core
reset.

5.6 Ring
--------

Frames enter at ring_in on the west edge, pass node 0 in the top, then
u_channel0 to u_channel3, and leave at ring_out on the west edge. Each node
registers the frame at its input and forwards it from its output register one
ring_clk cycle later. The frame format and the registers are in the interface
specification. Node 0 accepts no frame in the first four ring_clk cycles after
its synchronized reset release, which covers the spread of the five nodes'
releases, so it first accepts at the seventh ring_clk edge after the pin's
release.

6 Verification plan
===================

The reference model is bit-accurate at rx_data and eq_data, and is written from
this document. The top-level testbench is self-checking, has at most twelve runs
in 40 s, and runs in the simulator of the sign-off command. Its runs are listed
in the following table.

====  ================================================================
Run   Content
====  ================================================================
1     sustained workload, 8 samples per cycle, FIGURE samples_per_cycle
2     frequency offsets at both ends of the range, both slicer modes
3     timing drift with at least four moves each way
4     core reset alone in mid-traffic, access in the first cycle after;
      a 20-cycle pause of every lane in TRACK after the relock
5     lane reset alone in mid-traffic and 16-cycle lane reset in TRACK
6     ring reset alone in mid-traffic, after a commit
7     equalizer back-pressure, 1- and 2-cycle drops and to overflow
8     bubbles on the last channel just after the read starts, skew;
      weak-limit exit with equal samples on four lanes of their own
      gaps, then a five-repetition preamble X = 0 to 3 samples after
      the ignored pairs, every channel alike and as the model
9     lane faster than core_clk, overflow and its count
10    ring accesses, commit against a loop update, frame to node 1 in
      the first accepting cycle, core reset between write and commit
11    phase step and the loop bound, CORDIC_STAGES + 6; snapshots one
      cycle either side of a time-out, a TRACK entry, a weak-limit exit
      and an entry after it; a time-out with the decision pair in the
      rotators keeps the weak count
12    resets overlapping, ring reset across the core's request
====  ================================================================

Every status read checks that STATE holds rx_locked exactly in TRACK and
never TRACK with the weak count at L_w.

Release 1.2's testbench is release 1.1's with a patch, and keeps its twelve
runs. Run 7 adds the budget at S = 0 and S = 120 at the realigner, each at
the budget (no drop and no overflow) and one cycle beyond it (one drop and an
overflow in node 0's status). Run 8 adds realigner skews of 121 (no match),
120 and 119, and a pin skew of 119 cycles with either lane behind, at lane
phases of 0.11 and 0.83 ns against core_clk. The bench records each block
start's cycle and time at the pins and sets the skews by pausing lanes. At
those phases a FIFO hands a word on 2.9 and 2.3 cycles after its write, at
the third core_clk edge in both lanes, so a pin skew of 119.61 cycles
reaches the realigner as 119 and one of 119.39 cycles as 120. ``make
eco-bench-fault`` runs both tests on release 1.1's RTL and on copies with a
window of 119 and of 121, each of which fails at least one of them.

7 Resets of one domain
======================

*core_rst_n alone* returns every channel to IDLE, clears the realigner, the
output buffer and the pass-through valids, and flushes every lane FIFO. After
release each channel asks for its committed groups (section 4.12) and leaves
IDLE when they have arrived and enable is 1. eq_valid and tx_out_valid are 0
from the first core_clk edge of the reset until data arrive again.

*fclkN_rst_n alone* flushes lane N. Channel N returns to SEARCH when its read
side sees the flush. The other channels run on, and the realigner drops the
block in progress by the rule of section 5.2. adcN_valid is ignored from the
first fclkN edge of the reset until the write side is released and sees the
read side alive.

*ring_rst_n alone* returns staging and committed copies to their defaults,
loses frames in flight and starts no transfer, so the core keeps its values
until the next commit. Status reads return 0 until a new snapshot. ring_out_valid
is 0 during the reset.

8 Timing budgets
================

At 1.176 ns a stage has about 1,000 ps of logic after the 35 ps uncertainty, a
5 % derate, clock-to-output, setup and the scan mux. The derivations below use
the ASAP7 SS corner.

*Partition ports.* Every partition port is registered inside the partition. Its
SDC gives 60 % of the period (706 ps) to the outside, so a partition input has
470 ps from its pin to a flop and an output 470 ps from its flop to the pin.

*ADC lanes.* Data is stable 420 ps either side of the forwarded clock's edge at
the pins. The forwarded-clock limit of 150 ps from the top's fclkN pin to the
capture flops is split 40 ps at the top (port buffer and wire) and 110 ps in
the partition (port buffer, clock mux and one leaf buffer). The capture flops
have their own branch right after the mux, in fast-Vt clock cells, and the
FIFO storage is clocked from a later branch, with hold fixed on the
capture-to-storage hop. The data-minus-clock spread across each lane's 33 bits
is held to 60 ps by matched data and clock paths, which leaves about 420 ps of
setup and 330 ps of hold at the capture flops. As built, the clock reaches the
latest capture flop 101.7 ps after the fclkN pin, and the spread is 14.8 to
41.9 ps (run record 21).

*Equalizer.* eq_data and eq_valid leave from flops with 470 ps of output delay.
eq_ready arrives 530 ps into the cycle and has about 580 ps to the output
buffer's control.

*Pass-through.* Stages 1 and 2 have about 450 ps from pin to flop and from flop
to pin, and a full cycle to cross the die between them.

*Clock insertion.* core_clk insertion is split as at most 250 ps from the north
pin to each partition's core_clk pin and 280 ps inside a partition, with the
top's flops and SRAMs balanced to the sum, so 530 ps against the 595 ps limit,
with skew within 100 ps. A partition's view gives the tree the insertion of its
latest clock edge, about 20 ps over that of its registers' rising edge, so each
partition's core_clk pin is reached through one more tree buffer (run record
17). Release 1.0's layout gave 378.4 ps of insertion and 27.5 ps of skew at
SS over every core_clk register and SRAM (run record 18). Release 1.1 clocks
some groups ahead of the others (below), and its layout gives 378.5 ps of
insertion and 81.6 ps of skew (run record 21).

*Hold at the top.* Hold is fixed where it arises, and repaired only where a
path still misses the 10 ps margin (run record 20):

- The pass-through's first stage takes tx_in_data with a minimum input delay
  of 0 from the registers' mean arrival, and behind its clock gate sat 36 ps
  after it at FF. Both pass-through clock gates and the two valid registers
  take their clock one tree level up, about 36 ps at FF earlier, so that the
  hop between the stages keeps its hold.
- The SRAMs want 50 ps of hold on every input. Only their clock pins move:
  each pin's own leaf buffer takes its input one level up, and the read
  data, 196 ps after the clock even derated, absorbs the shift.
- In shift a partition takes scan_clk at its own pin from a leaf of the
  scan_clk tree, while the top's registers take it through the clock mux and
  the core_clk tree. Two tree buffers stand before each partition's scan_clk
  pin, so that the partitions' registers stand about as far behind the
  top's in shift as in func.
- The realigner's capture registers are not clocked early: doing so moved
  their repair into the SRAMs' write pins and brought the tree's spread to
  99 ps. Their remaining misses are repaired.
- Global routes read the top's tree 35 to 60 ps later at SS than placement
  or extraction, so they repair setup alone, and the top's repair on the
  extracted wires, which are timed on OpenROAD's extraction, pads no
  endpoint that meets the margin.

Release 1.0's layout had 2,360 cells of hold repair at the top; release
1.1's has 271 (run record 21).

*Crossings.* Every crossing between clock domains carries set_max_delay of one
core_clk period (1.176 ns) with -ignore_clock_latency and set_false_path -hold.

*Partition ADC window.* The partition's ADC inputs count from its fclk pin. The
clock can reach that pin up to 40 ps after the top's pin while the matched data
is delayed no more than the clock, so only the early edge of the window moves:
the partition is given [0.380, 0.756] ns.

*Scan ports.* In shift the scan ports are timed on scan_clk (10 ns) with 40 %
of the period outside at the top (4.0 ns) and 60 % at a partition (6.0 ns), as
for the partition's functional ports.

9 Floorplan
===========

The first estimate took 0.15 um2 for each placed cell, 26,000 cells a
partition and 12,000 at the top. The RTL was frozen at commit bf97c9a, and
the outline that its synthesis gives is frozen with it: a partition
synthesizes to 18,524 cells (3,264 um2) and the top's own logic to 5,591 cells
(840 um2), and these measured sizes are the planned size. After the freeze an
RTL change needs a reason from a report, a review or a failing test.

*Partition.* At the starting utilization of 58 % a partition needs 5,627 um2
of core. The core is 60.912 um wide, which lets four partitions and three
10.368 um channels fill the top's width, so it needs 343 rows of 0.27 um: a
core of 60.912 x 92.61 um (5,641.1 um2) in a die of 63.072 x 94.77 um (5,977.3
um2), with 1.08 um of margin all round. The die_area_um2 goal of 6,000 um2
bounds this die.

*Top.* The four partitions stand in a row along the south edge, 4.32 um from
the die's side edges, with 10.368 um channels, so the die is 292.032 um wide
and data flows north from the lane pins through each partition. Above each
partition its two SRAMs stand upright and face each other (MY, then R0)
across a realigner column of 10.8 um that holds their address, data and read
registers. Pass-through stage 1 and node 0 are held in a placement region at
the west end of the strip, stage 2 and the output buffer's port registers in
one at the east end. The east edge carries 419 pins and the west edge 357, on
M4 and M6 at two tracks a pin, and core_clk enters at the middle of the north
edge.

The SRAMs stand upright because turned ones cannot be reached in this kit.
Turned (R270 and MYR90 with the pin edge north, or R90 and MXR90 with it
south), an SRAM's M4 supply rails, 96 nm wide, run north-south and end 24 nm
short of its row of 24 nm pin squares. M4 is horizontal and right-way only, so
the access metal of a pin is either an M4 wire along the pin row or the 46 nm
M4 bar of the M4 to M5 via, and both come within 24 nm of a rail that needs
72 nm. The turned strip starts at 51.9 %, but its detailed route leaves 2,404
markers at the SRAMs' pin edges (run records 10 and 11).

The east-west traffic of the strip (257 pass-through, 49 ring return, four
read paths of 41 and control: 486 nets) crosses the SRAM rows on M6 at 35 %
of its tracks, which carries 183 nets. A corridor held by placement blockage
above the SRAMs carries the rest on M2, M4 and M6 at 20.5 nets a micron, so it
is 14.85 um high, rounded up to a row. The die holds the partitions (94.77 um
from 4.32 um up), the SRAMs (33.6 um, from 2.16 um above the partitions), the
corridor and the margins: 292.032 x 155.52 um (45,416.8 um2), 1.88:1.

The top's utilization is its cells and SRAMs over its core less the
partitions, the channels, the corridor and the margin under the partitions,
which holds only the lane ports' buffers. The keep-outs round the blocks
count as placeable. The floorplan check prints each term, given in the
following table for the final layout (run record 12).

=====================================  ===========
Term                                   um2
=====================================  ===========
Core                                   44,454.8
Partitions                             23,909.3
Channels                               3,561.8
Routing corridor                       4,304.6
Margin under the partitions            939.2
Placeable                              11,739.8
SRAMs                                  2,247.2
Synthesized cells                      840.3
=====================================  ===========

The top therefore starts at 26.3 % against the requirements' 52 %. Upright
SRAMs set the strip at 33.6 um and their halos, which caps the top near 29 %,
and the die is 45,416.8 um2 against the die_area_um2 goal of 40,000 um2, which
bounds the top's whole die (partitions, channels, margins and corridor
included). Both stay listed as misses. Partitions route M1 to M6 and the top
M1 to M7.

10 Power, scan and hand-off
===========================

A partition has M1 and M2 rails, M5 and M6 straps and supply pins on M6. The top
adds M7 straps (0.544 um, a pair every 8.64 um) over the whole die, joins the
partitions at M6 and crosses the SRAMs' horizontal M4 rails with M5 straps
(0.12 um every 4.32 um) under M6 straps (0.288 um every 4.32 um). The 3 %
static drop limit is split 0.75 % to a partition and 2.25 % to the top. In
both analyses a partition draws the power of its own run on the sustained
workload (7.33 mW, run record 14), and each SRAM the power of its view on the
same workload (4.71 mW) plus the 2.0 mW that the specification's limits add
to each SRAM instance, 6.71 mW in all (run record 15). The chip's grid above feeds the top from M8 straps that cross
it every 10.8 um, VDD and VSS in turn, and each crossing with an M7 strap of
the same rail is a feed point: 238 a rail, 8.64 um apart along the straps'
row and 21.6 um apart across. A partition is fed over its M6 supply pins.
The strip draws about 62 mW, the eight SRAMs' 53.7 mW and the top's own
logic, so 89 mA a rail at 0.7 V. Its 34 M7 straps a rail, each fed every
21.6 um, carry that at a drop of 7.7 mV (1.10 %, run record 17), so the
straps' widths and pitches were kept.

Clock gates (ICGx1 behind a ``clock_gate`` wrapper) stop the correlator outside
SEARCH and ACQUIRE, the GI detector outside GI windows, the rotators between
advances and the pass-through data when valid is low.

Scan flops are swapped in after the floorplan and stitched by location after
global placement: four chains in each partition and two in the top, on
scan_in[17:0] and scan_out[17:0] at the top. Chains keep to one clock domain,
and no chain ends on a synchronizer. The pass-through's registers, which are
clocked ahead of the others (section 8), close the top's core_clk chain as
one segment, so that no shift hop leaves them for a later register. In a partition two chains are on
core_clk, one on fclk and one on ring_clk. In the top one is on core_clk and one
on ring_clk. The flow SDC leaves scan_en and test_mode free, so that shift paths
get hold repair, and the sign-off modes set them by case analysis.

The hand-off is the partition's LEF and its Liberty for each mode and
corner, the top's LEF, GDS, routed netlists and SPEF of both levels, the SDC
of each level and mode with its budgets resolved, and the forwarded-clock
report of each lane. ``make handoff`` builds it from the final databases,
reads each view back and writes a manifest beside the views. The SPEF of
each level, and the partition's timing views that the top's flow reads, come
from OpenROAD's extraction of the routed layout, which equals sign-off's.

11 Release 1.2 as an ECO
========================

Release 1.2 changes the start window (section 5.2) on release 1.1's routed
top, as a late change is made to a routed block. The frozen RTL, model,
testbench, constraints and layout scripts stay as they are, so ``make``
still builds release 1.1's layouts unchanged, and the change stands as
patches in ``eco/`` that make applies to copies. The partition is not
touched.

The patched RTL is synthesized with the top's script and settings. Both
synthesized netlists and release 1.1's routed one are simulated on the same
65,536 random values at every register output, port and macro output, and
every register input, macro input and output port is compared. Synthesis
restructures logic that the change does not touch, so the netlists are
compared by function, not by structure. The four start_pending registers
differ, and the routed netlist equals the frozen one everywhere. The gates
that the patched netlist has before those registers, and no equal net of the
routed layout gives, are built into release 1.1's final database: 16 cells,
an INV, an OR5, an OA211 and an AO32 for each channel. Each starts at the
center of the cells that drive it and that it drives, and is legalized with
every other cell locked. The 16 old gates that no pin reads any more are
removed, the touched nets are routed incrementally, fill is placed again,
and the top's routed repair and finish stages follow. The whole top is then
timed in both sign-off modes at SS and FF on the sign-off extraction, every
clock pin's arrival and every endpoint's slack is compared with release
1.1's, and the routed repair runs on any endpoint that fails. Equivalence
proves the routed netlist equal to the patched RTL.

The ECO has its own sign-off configuration. It includes the top's limits and
settings, judges the patched RTL and testbench, and keeps release 1.1's
ports, pins, pin order, outline, clock tree and placement but for the removed
gates, with goals on the cells added, removed, resized and moved and on the
nets rerouted. It inherits release 1.1's outline, so its die-area goal and
the 52 % start miss as release 1.1's do. ``make handoff-eco`` builds the ECO
top's views with the partition's in ``build/handoff_eco/``, and ``make
eco-checks`` runs the own checks on them.

12 The 1 GHz grade
==================

Release 1.3 is a speed grade of release 1.2 for a modem whose converters,
framer and equalizer run 17.6 % faster. core_clk and the four forwarded lane
clocks run at 1,000 MHz (1.000 ns). ring_clk (125 MHz), scan_clk (100 MHz),
the modes, ports, registers, memories and partitions stay, and so does the
function: the grade's RTL, model and testbench are release 1.2's, that is
``rtl/``, ``model/`` and ``tb/`` with the patches in ``eco/``, and then the
grade's own patches in ``fast/``, which make applies to copies in
``build/fast/src``. Throughput stays 8 samples a core_clk cycle, 8 Gsample/s
at this grade. ``make`` keeps building release 1.1 and the release 1.2 ECO
unchanged.

12.1 Levels
-----------

The grade has two levels, ``dawlish_channel_fast`` and ``dawlish_top_fast``,
each a new implementation from synthesis. Its modules keep their names, so
that the grade is a drop-in replacement: the 1 GHz top instantiates
``dawlish_channel`` from the 1 GHz partition's views, and both levels keep
release 1.1's outlines, pins, SRAM and partition places and power grid, so
that their LEF outlines and pins equal release 1.1's. Each level has its own
constraints (``constraints/*_fast.*.sdc``) and sign-off configuration, which
includes the locked limits of its name.

12.2 Budgets
------------

Every external budget keeps its share of the period, because the parts at
the other end run at the new rate too. The ring keeps its 3.2 ns and scan
its 10 ns clock. The budgets that change are given in the following table,
in ns.

=============================  ================  ================
Budget                         850 MHz           1 GHz
=============================  ================  ================
Lane window at the top's pins  0.420 to 0.756    0.357 to 0.643
Lane window at a partition     0.380 to 0.756    0.317 to 0.643
eq_data, eq_valid output       0.470             0.400
eq_ready input                 0.530             0.450
tx_in, tx_out                  0.640             0.544
Partition rx_* output          0.706             0.600
Crossings, resets, scan ports  1.176             1.000
=============================  ================  ================

Every other target is that of section 1.1: the uncertainties, the core_clk
skew of 100 ps and insertion of 595 ps flat, the forwarded clock's 150 ps and
60 ps spread, the SLVT share, the drop limits, the routing layers, the cell
ceilings, the outline goals and the 58 % and 52 % starts. An SRAM takes
2.35 mW at this grade, 2.0 mW scaled with the clock, for the drop analysis.
The sign-off command's port-register clock check falls with the period to
50 ps.

12.3 Partition outline and synthesis
------------------------------------

The partition keeps release 1.1's core of 343 rows of 60.912 um (5,641.1
um2), so its outline is set rather than derived from its synthesized area
as in section 9. At 58 % +- 2 points that core holds 3,159 to 3,385 um2 of
synthesized cells, at most 3.7 % over release 1.1's 3,264 um2, so the grade
gains its speed from threshold voltage and sizing after placement, not from
a larger netlist. ``make fast-check-area`` compares the partition's
synthesized area with that window.

Both levels are synthesized with the 850 MHz script and its RVT and LVT
cells at the grade's constraints. SLVT is left to the layout's repair, which
spends it on the paths that need it, by slack, against the 32 % share
(``make fast-slvt``). The logic is restructured only where a path shows
that cells alone cannot close it, as a patch in ``fast/`` that keeps every
port's cycle behaviour, the tracking-loop bound and the back-pressure
budget of 250 - S; the grade's layout needed none (run 25). Its placement
missed by 49.5 ps before the clock tree, all of it in the acquisition's
vectoring CORDIC iteration and the hop from rotator 0 to the guard timing
detector, and repair behind the tree closed it with 2.3 % SLVT cells.

12.3.1 Layout
~~~~~~~~~~~~~

Each level of the grade runs its 850 MHz level's stage scripts with a setup
of its own read last (``flow/dawlish_channel_fast/setup.tcl``,
``flow/dawlish_top_fast/setup.tcl``): the partition sets its 343 rows, both
levels may take SLVT cells, and the lane report counts from the grade's
input delay. Pins, power grid, capture band, scan chains, clock trees and
repair settings are release 1.1's, and the top instantiates the 1 GHz
partition's views.

At the top, eq_ready selects the next word of all 161 output registers and
had +26.0 ps flat at 850 MHz; by arithmetic it would miss by about 70 ps at
1.000 ns. A registered eq_ready is ruled out, because it lengthens the
output buffer's round trip and so changes the back-pressure budget. The
grade's layout built its select tree 183.6 ps faster, in SLVT cells, so the
output registers keep the tree's clock (run 26). The first pass-through
stage, tx_in, keeps release 1.1's early branch one tree level up; a branch
sized inside the 50 ps port-register clock check was tried and broke the
clock slew limit (run 26, section 4), so its hold repair (469 cells, against
8 in release 1.1) stands in release 1.3; release 1.4 replaces it (12.3.2).

12.3.2 Release 1.4: the 1 GHz top's clocking and repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 changes the 1 GHz top's layout alone, in place: its function,
netlist, outline, pins, SRAM and partition places, power grid, constraints
and the 1 GHz partition are release 1.3's. Release 1.3's top is made again
from its release commit.

*Causes.* Release 1.3's top had 1,237 hold cells: 513 from the clock
stage, 429 from setup repair on global routes, which repairs hold as it
goes, and 295 from the route stage (run 28). The placement's and the
global routes' wires read the top's tree 23 to 34 ps later at SS than the
extracted ones, while the partitions' registers sit inside their views, so
hold repaired there padded endpoints that a partition launches and the top
captures (the realigner's capture) and the SRAMs' write pins, which all had
16.1 ps or more of hold at the tree. The pass-through's first stage sat 0
to 11 ps after the port reference at FF one tree level up, where release
1.1's sat 9 to 16 ps ahead.

*Repair.* Hold is repaired once, on the extracted wires, in the route
stage's last sizing round, so that no later step makes a driver faster:
the clock stage repairs none, and setup repair on the placement's and the
global routes' wires runs with the hold checks hidden. Before that repair,
cells with setup to spare return to a slower threshold voltage and size on
the extracted wires, down to the 10 ps setup margin; the cells on the setup
paths from tx_in and eq_ready keep theirs, since flat timing counts those
inputs from the partitions' registers, at least 18 ps later than the top's
reference. Hold buffers are RVT. The routed ECO stage repairs every
endpoint under the margin, output ports included, in the flow's
constraints, which hold both modes.

*Margin.* The hold margin beyond the 8 ps hold uncertainty is the largest
loss of a repaired endpoint's hold between the repair and sign-off,
rounded up to a whole picosecond: each repaired endpoint's slack as the
route stage leaves it, read as the flow reads it (both corners, the flow's
constraints), against its least slack in either mode at FF on the final
layout, read as sign-off reads it (make fast-hold-margin). With hold
repaired after the last sizing the largest loss is 0.0 ps (151 endpoints
at a 6 ps margin, median gain 2.6 ps; 81 endpoints at 0 ps, median gain
3.8 ps; run 29), so the margin is 0 ps. Release 1.0's 10 ps was set on the
router's own extraction, and release 1.3's route stage sized drivers after
its repair.

*Pass-through branch.* The group's clock gates and valid registers take
their clock two tree levels up, behind one BUFx4 RVT branch buffer. Its
offset is read as sign-off's port-register item reads it: each register
midway between its early and late arrival, against the mean of all the
top's core_clk registers, the port constraints' reference (make
fast-port-clock). The group's 514 registers are about 31 % of the top's,
so the mean follows 0.31 of the branch's move, and an offset X needs a
move of X / 0.69. The placement's wires read such an offset 11 to 17 ps
over the routed layout's, so each size was judged on a routed layout: one
BUFx2 RVT gave 43.6, 41.7 and 40.7 ps at SS, TT and FF and 77.8 ps of clock
slew at TT, over the 60 ps limit; one BUFx4 RVT gives 47.0, 45.0 and 43.3
ps and 50.1 ps of slew (run 29, try 5), within the 50 ps check at every
corner. The realigner's capture and the SRAMs' clock pins keep their tree
levels: their hold cells came from repair on estimated wires.

*Port paths.* tx_in and eq_ready setup at SS and tx_out and eq_data hold
at FF are judged by flat timing with the four 1 GHz partitions after each
change, since the top's own slack reads them kinder.

12.4 Testbench
--------------

The grade is judged by release 1.2's testbench with one more patch,
``fast/tb.patch``, applied after the patches in ``eco/``. The testbench
reads only the core period from its command line (``+period_ns``), so the
patch makes every lane period, the drift test's 3 % wander and the fast
lanes' factors (0.99 - 0.002 c) follow it, and gives the lane phases as
fractions of it (0.0936, 0.4, 0.706 and 0.247), which land on the
picosecond of release 1.2's 0.11, 0.47, 0.83 and 0.29 ns at 1.176 ns. The
watchdog is 34,000 core cycles. At 1.000 ns the lanes then deliver a pair a
core cycle, the workload reads 8.0 samples a cycle, the fast lanes overflow
and lane 2 wanders 3 % either side of core_clk, as at 850 MHz.

The checker matches an equalizer block to the model's by its first word.
At 1.000 ns two of channel 3's blocks in ``test=ring_access`` start with
the same word, so the patch searches only the blocks after the one last
read. At 1.176 ns this changes nothing.

Applied at 1.176 ns the patch leaves every line that the testbench prints
as release 1.2's bench prints it, in all twelve runs (``make
fast-bench-neutral``). ``make fast-bench-fault`` runs the grade's bench at
1.000 ns on faulty copies, each of which must fail the named tests, listed
in the following table.

=============================================  ==========================================
Faulty copy                                    Tests that fail at 1.000 ns
=============================================  ==========================================
Release 1.2's bench, lanes at 1.176 ns         workload, backpressure, bubbles, fast_lane
Start window of 119 cycles                     bubbles, backpressure
Start window of 121 cycles                     bubbles
Lanes 0 and 2 at each other's phase            bubbles
Lane FIFO full at 7 of its 8 entries           drift
=============================================  ==========================================

It also runs test=bubbles and test=backpressure on release 1.1's
synthesized top with the grade's partition netlist, where both must fail,
and test=bubbles at 1.176 ns on a copy that takes release 1.2's phases as
fractions of the period, which must differ from release 1.2's bench. ``make
fast-bench-netlist`` runs all twelve tests at 1.000 ns on both synthesized
netlists together.

In the simulation, which has no clock or data delay, a lane FIFO hands
every word to core_clk at the third core_clk edge after its write, at
every lane phase and at both periods: the word is captured one fclk edge
after it is driven, written with its Gray pointer at the next, and read
once two synchronizer flops have taken the pointer. Only the time from the
write varies, 3 - phase cycles. So the skew cases of ``test=bubbles`` cover
a hand-off of 2.91 cycles (lane 0, behind by 119.39 cycles at the pins,
120 at the realigner) and one of 2.29 cycles (lane 2, behind by 119.61 at
the pins, 119 at the realigner) at both periods, but no hand-off at the
second edge, which only a clock or data delay can give.

13 Release 1.5: spare cells and a metal-only ECO
================================================

A block of this kind next sees a small functional fix after tape-out, made
in metal alone so that the base masks are reused. Release 1.5 gives the
1 GHz top's base layout spare cells, in place, and shows such a fix on
them: REALIGN bit 6, WINDOW_EXPIRED, added by a metal-only ECO as a level
of its own, ``dawlish_top_fast_eco``. ``make`` builds the base under the
name ``dawlish_top_fast``; release 1.4's top is made again from its release
commit. The 1 GHz partition, release 1.1's levels and release 1.2's ECO are
not laid out again. The partition has no spare cells: its fixed core starts
at 58.6 %, and laying it out again would reopen its sign-off for a change
that this release does not need. A metal-only change inside a partition is
therefore not possible on this base.

13.1 WINDOW_EXPIRED
-------------------

When the channels' skew at the realigner exceeds the 120-cycle start
window, each channel's pending block start ages out and is dropped, and the
realigner stays in WAIT. REALIGN shows the state and the locked channels
but not that starts are expiring, so bit 6 tells it. Its definition, as
seen at the register, is in the interface specification (section 4.2).
In the RTL each realigner column keeps a started-since-lock flag, set by a
block start at the realigner's input (valid with block start) while the
channel is locked and cleared while it is not, and an expiry term: the
pending start whose age equals the window with no new start on the
column. The bit's set term is the OR of the four expiry terms with WAIT,
all four locked, all four started, no match and no drop. A sticky flop in
the top registers takes it and is cleared by the snapshot's capture and by
core reset, and the snapshot holds it as its 55th bit. READ and FILL are
left out because every block start ages out there by design. The
started-since-lock flags keep a normal start-up at 0: a channel locks at
TRACK entry and delivers its first start about 15 cycles later, so a
start pending on another channel can age out with all four locked before
the last one has started.

The change stands as patches in ``fast/eco/`` (``rtl.patch``,
``model.patch``, ``tb.patch``), which make applies after the patches in
``eco/`` and ``fast/tb.patch`` to copies in
``build/dawlish_top_fast_eco/src``. ``rtl/`` and every released level
build as before. The patched RTL adds six registers to the top: the four
started-since-lock flags, the sticky flop and the snapshot's bit 54.

13.2 Spare cells in the base
----------------------------

*Mix.* Every cluster holds the spares in the following table, all RVT at
x1 drive but the buffers.

=======  ====================  =====  ============================================
Type     Cell                  Count  Use
=======  ====================  =====  ============================================
flop     SDFHx1_ASAP7_75t_R    2      new register, scanned and clocked in place
nand2    NAND2x1_ASAP7_75t_R   2      any small function with nor2 and inv
nor2     NOR2x1_ASAP7_75t_R    2      any small function with nand2 and inv
inv      INVx1_ASAP7_75t_R     2      polarity
aoi22    AOI22x1_ASAP7_75t_R   1      two-term AND-OR; NOR2 with paired inputs
oai22    OAI22x1_ASAP7_75t_R   1      two-term OR-AND; NAND2 with paired inputs
xor2     XOR2x1_ASAP7_75t_R    1      bit compare
buf      BUFx2_ASAP7_75t_R     2      hold delay and drive
=======  ====================  =====  ============================================

The types are the x1 RVT members of the families that the top's own
netlist uses: INVx1 and BUFx2 are its most used combinational cells (1,876
and 1,365 placed), and NOR2, NAND2, OAI22, AOI and XOR2 cells stand in it.
SDFHx1 is the top's own scan flop, so a bound spare flop keeps its scan
and its balanced clock. Buffers are kept because a metal-only change closes hold
with spare cells alone. Every input is tied low by a TIELOx1_ASAP7_75t_R
cell, at most 12 inputs to a tie cell, and every output is left open. A
cluster holds 13 spares (1.78 um2) and 2 tie cells.

*Sites.* Clusters are made after the first global placement and before the
scan chains are stitched, at sites found by query on that placement. An
anchored cluster stands at the centroid of the instances that the setup
names for it, and further clusters are added at the own cell farthest from
every cluster until each own cell of the strip has a cluster within reach.
Each spare takes the free site nearest its cluster's point, clear of the
SRAMs and partitions with their halos, the hard blockages (channels and
corridor), the taps and the port registers' regions, which are full and
carry the pin paths. A spare is named ``spare_<cluster>_<type>_<k>``, with k
from 0 and the cluster named by its region and a letter: ``col<c>`` for
realigner column c (channel[c] of the block realigner), ``regs`` by the top
registers and ring node, ``out`` by the output buffer and ``pass`` along
the pass-through. The placement puts every channel's start_pending and age
registers by the realigner's state, near column 1 (x 92 to 113 um), not
between their own SRAM pair, so the two clusters of a column that serve its
term stand there, and the third stands by the channel's rx_locked_q,
rx_valid_q and rx_start_q registers. The clusters are given in the
following table, with their centres in the final layout (run 32).

=======  ==========================================  ===============
Cluster  Anchor instances                            Centre (um)
=======  ==========================================  ===============
col0a/b  channel[0] start_pending and age            (92.5, 114.8)
col0c    rx_locked_q, rx_valid_q, rx_start_q [0]     (40.2, 106.4)
col1a/b  channel[1] start_pending and age            (106.7, 112.2)
col1c    rx_locked_q, rx_valid_q, rx_start_q [1]     (108.8, 101.9)
col2a/b  channel[2] start_pending and age            (112.9, 113.0)
col2c    rx_locked_q, rx_valid_q, rx_start_q [2]     (161.1, 104.4)
col3a/b  channel[3] start_pending and age            (110.7, 112.8)
col3c    rx_locked_q, rx_valid_q, rx_start_q [3]     (186.9, 106.6)
regsa/b  u_top_registers                             (36.5, 113.4)
outa     u_output_buffer                             (238.6, 113.2)
passa    reach, over SRAM 7                          (270.8, 137.5)
=======  ==========================================  ===============

*Spacing.* The strip between the port registers' regions, from the SRAMs'
halo to the routing corridor, is 250.5 by 37.8 um, of which 6,459 um2 lies
beside the SRAMs and their halos. It holds 7,488 of the top's 8,815 own
cells at placement, 1.16 cells per um2. A budget of 2 % of the top's
cells, about 208 spares, is 16 clusters. Spread evenly over 6,459 um2 each
would serve 404 um2, a square of 20 um side whose corners lie 14 um from
its centre. The planned change fixes 15 clusters by their anchors, and 8
of them stand within 21 um of each other at the realigner's state, so the
rest of the strip is served from fewer points: a reach of 35 um at the
first placement keeps the total at 16 clusters, 208 spares. On the final
layout every own cell of the strip lies within 38.4 um of a spare of every
type (37.2 to 38.4 um by type). The port buffers in the pin bands and the
port registers' regions take no spares, and the farthest of them lies
122.5 um from one.

*Needs of the planned change.* The change planned for release 1.5 needs
about ten gates and one flop in each realigner column and two flops, their
enable gating and a read-data OR by the top registers, within 30 um of the
registers that feed them. A column's term is built next to its
start_pending and age registers, so its needs are counted there, from its
own clusters alone, as given in the following table (run 32). An AOI22
counts as a NOR2 and an OAI22 beyond the two needed as such as a NAND2.

=====================  ======================================  ======================================
Place                  Needs within 30 um                      Holds within 30 um
=====================  ======================================  ======================================
Columns 0, 2 and 3     1 flop, 5 NOR2, 3 NAND2, 2 OAI22,       4 flops, 6 NOR2, 4 NAND2, 2 OAI22,
                       1 INV, 2 BUF                            4 INV, 4 BUF
Column 1               as columns 0, 2 and 3                   6 flops, 9 NOR2, 7 NAND2, 3 OAI22,
                                                               6 INV, 6 BUF
Top registers          2 flops, about 10 gates, buffers        4 flops, 18 gates, 4 BUF
=====================  ======================================  ======================================

A column's started-since-lock flag takes its spare flop by the channel's
lock register. For channel 3 that register stands 22 um from the column's
nearest spare flop, and its rx_start_q register 69 um, since the placement
put the two 73 um apart.

*Keeping them.* Every spare and tie cell is placed FIRM, so no later
placement moves it. The combinational spares, their tie cells and the tie
nets are dont_touch from the start, so that repair, buffer removal, the
threshold-voltage return and sizing leave them. The spare flops hang on the
net that clocks most of the top's core_clk registers, take scan_en, have
D tied low and are stitched into the scan chains like every scan flop, so
the tree builder balances them as ordinary sinks. They stay free of
dont_touch until the tree is built, since the tree builder stops on a
dont_touch sink, and are dont_touch from then on. ``make fast-spares``
compares every spare of the final layout with the placement (master,
place, orientation, inputs tied, outputs open) and reports the figures of
this section.

*Clock tree.* With the spares placed, the tree builder's core_clk tree
came out one level deeper below the pass-through branch's tap, so the
first stage stood 72.6 ps ahead of the registers' mean at SS behind one
BUFx4 (run 32). The first stage's branch is therefore two BUFx4 RVT in
series, and the second stage keeps one: sign-off's port-register item
reads 35.6, 37.6 and 38.5 ps at SS, TT and FF, and clock slew at TT 43.3
ps.

13.3 The metal-only ECO
-----------------------

The ECO starts from the base's final database, which make builds, and
changes connections alone: no cell is added, removed, resized or moved,
fill stays as placed, and only M2 to M5 and the vias V1 to V4 change. M1's
cell wiring, M6, M7, their vias, the clock spine, the pass-through and the
power grid stay as the base has them.

*Finding the change.* The patched RTL is synthesized with the 1 GHz top's
script and constraints. Both synthesized netlists are simulated on the same
random values at every register output, port and macro output, with each
value's probability of a 1 drawn per round, so that wide terms are seen
true, and every register input and output port is compared. The patched
netlist adds six registers, which have no counterpart in the base, and
changes one endpoint: the ring node's output register bit 6, which takes
the read data. The change table (``fast/eco/window_expired.eco``) gives the
new logic on spare types only, binds each new register to a spare flop, and
names each existing signal that it reads by its function of the base's
registers. A net that carries such a function is found by simulating every
net whose cone reads only those registers, on every combination of their
values, which proves it equal; of several equal nets (a net and its
buffered copies) the one nearest to the spare is taken. Each gate is bound
to the nearest free spare of its type to the register that the table
places it by, closest pairs first, within 30 um. A type with no free spare
in reach is served by a stand-in with paired inputs (a NOR2 by an AOI22, a
NAND2 by an OAI22, an inverter by a NAND2 or NOR2, a buffer by an XOR2
whose other input stays tied low); a type with no stand-in in reach stops
the stage. The bound logic is then simulated against the patched netlist at
the six new registers' inputs and the changed endpoint
(``make fast-eco-spares``, ``scripts/eco_spares.py``).

*Logic.* The realigner's age and start_pending registers of all four
channels stand together by its control, between the second SRAM pair,
while each channel's valid, start and lock registers stand by its own SRAM
pair, up to 144 um away. Each channel's window term (age 120 with a start
pending) is built by its age registers, its started-since-lock flag and
new-start term by its input registers, and the input registers' outputs
that travel are buffered where they start. Only the four expiry terms, the
pairs' started terms and the global terms (WAIT, all locked, match, drop,
the snapshot's capture) meet at the sticky flop by the control, and its
output travels to the snapshot's bit by the top registers. The late terms
(all locked, match and the columns' OR) enter two or three gates before the
sticky flop's D.

*Routing.* The router moves wires of nets that it was not asked to route,
so the ECO's nets are routed in a session of their own, read from the
edit's DEF, in which every other net is special with its shapes as special
wires. New nets and nets that lost a pin (the tie nets that the spares
leave, and the changed endpoint's old net) are routed whole. A net that
only gains pins keeps its wiring: its old pins leave it for that session,
its wires are held as its own special wires, and a pin of its own is placed
on its wire segment nearest to the new pins, so that the router draws only
the branch from there, on M2 to M5. The splice adds the routed wires to the
edit's DEF; a branch that meets an old segment inside it cuts that segment
in two at the point, which keeps the metal and makes the point one of the
net's, and a branch that ends in an old patch is bridged to the patch's
point (``scripts/def_splice.py``).

13.4 Testbench
--------------

The ECO's model and testbench patches predict and check bit 6 of every node
0 snapshot, so the existing REALIGN checks also require 0 in normal
traffic. The bench times each block start from the pins: it reaches the
realigner 21 core cycles after its first word, or later by each gap in its
next 14 words. Inside a lock loss or a fill after a drop the model keeps an
expiry as possible only, and such a snapshot is reported as not predicted.
The sign-off command allows twelve bench runs and the bench has twelve, so
the new cases stand inside existing tests: the whole workload in READ
(test=workload, 0); skews 119 and 120 (0, with either lane lagging) and
121 (1) after a snapshot, and a lane reset alone that ends the expiries,
then two snapshots, read in the first ring cycle after the first answer
(1) and while the second is in flight (0) (test=bubbles); a core reset with
uncaptured expiries, then a start-up with channel 3 locking three blocks
late, and a lock 14 cycles before its first start while the other
channels' starts age out (test=core_reset, 0); REALIGN before any snapshot
and a ring reset between capture and answer (test=ring_reset, 0). All
twelve runs take 5 s of simulation together at 1.000 ns (run 31).

``make fast-eco-bench`` runs them on the patched RTL and ``make
fast-eco-bench-netlist`` on the ECO's synthesized top. ``make
fast-eco-bench-fault`` runs them on copies without the WAIT term (caught by
test=workload), without the started-since-lock term (test=core_reset) and
without the no-match term (test=bubbles, both skew-120 cases), and on
release 1.4's RTL (test=bubbles and test=core_reset), each of which must
fail on the bench's own verdict.
