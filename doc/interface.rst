.. ===========================================================================
.. interface.rst : Dawlish-SYNC ports, ring frames and registers
.. ===========================================================================

=========================================
Dawlish-SYNC interface specification
=========================================

1 Ports
=======

1.1 Top ports
-------------

The ports of ``dawlish_top`` are listed by interface in the following table.
Every input is driven by BUFx2_ASAP7_75t_R and every output loads 5 fF. The
ADC lanes' times are from the rising edge of fclkN at its pin. Every other
time is from the named clock's mean arrival at the block's registers, at each
corner, which the constraints name as a reference pin.

==================  ===  =====  ========  ============  ===========================
Port                Dir  Width  Edge      Clock         Timing
==================  ===  =====  ========  ============  ===========================
adcN_data           in   32     south     fclkN         stable 0.420 ns either side
adcN_valid          in   1      south     fclkN         of the edge (window 0.420
                                                        to 0.756 ns)
fclkN               in   1      south     (clock)       850 MHz
fclkN_rst_n         in   1      south     asynchronous  active low
eq_data             out  160    east      core_clk      output delay 0.470 ns
eq_valid            out  1      east      core_clk      output delay 0.470 ns
eq_ready            in   1      east      core_clk      input delay 0.530 ns
tx_in_data          in   256    west      core_clk      input delay 0.640 ns
tx_in_valid         in   1      west      core_clk      input delay 0.640 ns
tx_out_data         out  256    east      core_clk      output delay 0.640 ns
tx_out_valid        out  1      east      core_clk      output delay 0.640 ns
ring_in_valid       in   1      west      ring_clk      input delay 3.2 ns
ring_in_data        in   48     west      ring_clk      input delay 3.2 ns
ring_out_valid      out  1      west      ring_clk      output delay 3.2 ns
ring_out_data       out  48     west      ring_clk      output delay 3.2 ns
ring_clk            in   1      west      (clock)       125 MHz
ring_rst_n          in   1      west      asynchronous  active low
core_clk            in   1      north     (clock)       850 MHz
core_rst_n          in   1      north     asynchronous  active low
scan_clk            in   1      north     (clock)       100 MHz, shift only
test_mode           in   1      north     static        0 in func, 1 in shift
scan_en             in   1      north     scan_clk      0 in func, 1 in shift
scan_in             in   18     north     scan_clk      shift data
scan_out            out  18     north     scan_clk      shift data
==================  ===  =====  ========  ============  ===========================

N is 0 to 3, in partition order from west to east. The ADC lanes stand along
the south edge in that order, each above its partition.

1.2 Partition ports
-------------------

The ports of ``dawlish_channel`` are listed in the following table. Every
partition port is registered inside the partition.

==================  ===  =====  ========  ============  ===========================
Port                Dir  Width  Edge      Clock         Function
==================  ===  =====  ========  ============  ===========================
adc_data            in   32     south     fclk          ADC word
adc_valid           in   1      south     fclk          ADC word valid
fclk                in   1      south     (clock)       forwarded clock
fclk_rst_n          in   1      south     asynchronous  lane reset
core_clk            in   1      north     (clock)       core clock
core_rst_n          in   1      north     asynchronous  core reset
rx_data             out  40     north     core_clk      derotated pair
rx_valid            out  1      north     core_clk      rx_data valid
rx_block_start      out  1      north     core_clk      first pair of a block
rx_locked           out  1      north     core_clk      channel in TRACK
node_id             in   3      north     static        ring node number, 1 + c
scan_clk            in   1      north     (clock)       scan clock
test_mode           in   1      north     static        test mode
scan_en             in   1      north     scan_clk      scan enable
scan_in             in   4      north     scan_clk      chain inputs
scan_out            out  4      north     scan_clk      chain outputs
ring_clk            in   1      west      (clock)       ring clock
ring_rst_n          in   1      west      asynchronous  ring reset
ring_in_valid       in   1      west      ring_clk      frame valid
ring_in_data        in   48     west      ring_clk      frame
ring_out_valid      out  1      east      ring_clk      frame valid
ring_out_data       out  48     east      ring_clk      frame
==================  ===  =====  ========  ============  ===========================

scan_out is tied to 0 in the RTL, and the chains are stitched in the layout.

rx_data and rx_block_start carry a pair only in a cycle with rx_valid 1. In
other cycles their values have no meaning: rx_data loads at every advance of
the rotators, also outside TRACK and for the pairs that were not yet tracked,
and the realigner samples both only together with rx_valid.

1.3 The 1 GHz grade
-------------------

The 1 GHz grade (specification, section 12) keeps every port, pin and edge
of release 1.2, and runs core_clk and fclkN at 1,000 MHz. The timings that
change are given in the following table; every other entry of section 1.1
stands.

==================  ===  =====  ========  ============  ===========================
Port                Dir  Width  Edge      Clock         Timing
==================  ===  =====  ========  ============  ===========================
adcN_data           in   32     south     fclkN         stable 0.357 ns either side
adcN_valid          in   1      south     fclkN         of the edge (window 0.357
                                                        to 0.643 ns)
fclkN               in   1      south     (clock)       1,000 MHz
eq_data             out  160    east      core_clk      output delay 0.400 ns
eq_valid            out  1      east      core_clk      output delay 0.400 ns
eq_ready            in   1      east      core_clk      input delay 0.450 ns
tx_in_data          in   256    west      core_clk      input delay 0.544 ns
tx_in_valid         in   1      west      core_clk      input delay 0.544 ns
tx_out_data         out  256    east      core_clk      output delay 0.544 ns
tx_out_valid        out  1      east      core_clk      output delay 0.544 ns
core_clk            in   1      north     (clock)       1,000 MHz
==================  ===  =====  ========  ============  ===========================

The partition's lane window is 0.317 to 0.643 ns from its fclk pin and its
rx outputs have 0.600 ns outside. Cycle counts at the ports, the start
window and the back-pressure budget of 250 - S cycles are those of release
1.2.

Release 1.3's layouts meet these budgets at both levels and flat (run 27,
release 1.2's figures of the same run in brackets): flat at SS, eq_ready
keeps +101.3 ps of setup (+27.2), eq_data +146.2 ps (+241.1) and tx_in
+53.0 ps (+55.8); at FF eq_data keeps +50.8 ps of hold (+56.1) and tx_in
+23.4 ps (+19.7). Each lane's latest capture flop is 95.0 ps after its
fclkN pin (101.7) with at most 18.0 ps of data-minus-clock spread (41.9).

2 Equalizer interface
=====================

A word is transferred at a rising edge of core_clk at which eq_valid and
eq_ready are both 1. A word offered with eq_valid 1 stays on eq_data, with
eq_valid 1, until it is transferred. eq_ready may change in any cycle. Words come
in whole blocks of 256, and word 0 of a block is the block's first pair. Words
of a dropped block that were not read are sent as zero (section 5.2 of the
specification). eq_valid is 0 during core reset and from the first core_clk edge
of it.

The four channels' block starts are matched while they reach the realigner at
most 120 core_clk cycles apart, which a skew of 119 cycles at the ADC pins
always meets (section 5.2 of the specification). With every lane delivering a
pair each cycle, a cycle of eq_ready low is never won back, and each lock
allows at most 250 - S cycles of eq_ready low in total, where S is the skew
at the realigner: 250 with no skew and 130 at a skew of 120. One cycle more
overflows and drops the block in progress. The figures of each release are
given in the following table.

==============================  ===========  ===========
Figure                          Release 1.1  Release 1.2
==============================  ===========  ===========
Start window at the realigner   96           120
Skew at the pins, always met    95           119
eq_ready low, no skew           250          250
eq_ready low, largest skew      154          130
==============================  ===========  ===========

Release 1.1's documents gave 252 and 152 cycles of eq_ready low; the
derivation in section 5.2 of the specification gives the figures above.

3 Ring frames
=============

A frame is one 48-bit word, carried in one ring_clk cycle with valid 1. Its
fields are listed in the following table.

=======  =====  ===============================================================
Bits     Field  Meaning
=======  =====  ===============================================================
47       W      1 for a write, 0 for a read
46       R      response: set by the node that served the frame
45       E      error: set with R when the access was refused
44:42    NODE   0 for the top, 1 + c for channel c
41:32    ADDR   register address, in words
31:0     DATA   write data, or read data in the response
=======  =====  ===============================================================

A node registers each frame at its input. A frame with R = 0 and NODE equal to
the node's number is served: a read replaces DATA with the register's value, a
write keeps DATA, and R is set. Every other frame passes unchanged. The node
forwards the frame from its output register one ring_clk cycle after the input
register, so a node adds two cycles from its ring_in pins to its ring_out pins,
and frames keep their order. A frame with a NODE that no node has returns with
R = 0.

E is set, with R, for an address that the node does not have, a write to a
read-only register, a COMMIT while a transfer is in flight, and a SNAPSHOT while
one is in flight or while the core side is in reset. A refused write changes
nothing, and a refused read returns DATA 0.

4 Registers
===========

4.1 Channel registers
---------------------

The registers of channel c (NODE = 1 + c) are listed in the following table.
Staging registers are read and written by the ring. Committed registers hold
what the last COMMIT copied. Status registers return the copy taken by the last
SNAPSHOT once it has completed, and 0 while SNAPSHOT valid is 0.

=======  ===============  ====  =====================================  =========
Address  Name             Kind  Fields                                 Reset
=======  ===============  ====  =====================================  =========
0x000    CONTROL          rw    [0] enable, [1] QPSK slicer,           0x4560
                                [7:4] kp, [11:8] ki, [15:12] L_w
0x001    PEAK_THRESHOLD   rw    [15:0] T_p                             0x1000
0x002    GI_THRESHOLD     rw    [15:0] T_g                             0x1000
0x004    COMMIT           w/r   write: commit; read: [0] busy          0
0x008    SNAPSHOT         w/r   write: take status; read: [0] busy,    0
                                [1] valid (1 once a snapshot has
                                completed, 0 before, while one is in
                                flight, after a ring reset and after
                                a snapshot dropped by a core reset)
0x010    CONTROL_C        ro    committed CONTROL                      0x4560
0x011    PEAK_C           ro    committed PEAK_THRESHOLD               0x1000
0x012    GI_C             ro    committed GI_THRESHOLD                 0x1000
0x020    STATE            ro    [1:0] state, [2] rx_locked,            0
                                [7:4] weak blocks
0x021    FREQUENCY        ro    [23:0] fw                              0
0x022    MOVES            ro    [15:0] drops, [31:16] repeats          0
0x023    EVENTS           ro    [15:0] lane flushes and overflows,     0
                                [31:16] TRACK entries
=======  ===============  ====  =====================================  =========

Unlisted bits read as 0 and are not stored. State codes are 0 IDLE, 1 SEARCH,
2 ACQUIRE and 3 TRACK. MOVES counts the moves applied at block position 160,
and the drop of a TRACK entry is not counted. The counts in MOVES and EVENTS
saturate at 0xffff and are cleared by core reset. The lane flush that a core
reset makes counts once, so EVENTS[15:0] reads 1 after a core reset alone. A
read of COMMIT or SNAPSHOT has no side effect.

4.2 Top registers
-----------------

The registers of node 0 are listed in the following table.

=======  ===============  ====  =====================================  =========
Address  Name             Kind  Fields                                 Reset
=======  ===============  ====  =====================================  =========
0x008    SNAPSHOT         w/r   write: take status; read: [0] busy,    0
                                [1] valid (1 once a snapshot has
                                completed, 0 before, while one is in
                                flight, after a ring reset and after
                                a snapshot dropped by a core reset)
0x020    REALIGN          ro    [3:0] rx_locked of channels 3 to 0,    0
                                [5:4] realigner state,
                                [6] WINDOW_EXPIRED (release 1.5),
                                [31:16] dropped blocks
0x021    OVERFLOWS        ro    [8c+7:8c] overflows of channel c       0
=======  ===============  ====  =====================================  =========

Realigner state codes are 0 WAIT, 1 READ and 2 FILL (sending the zero words of
a dropped block). Counts saturate and are cleared by core reset. OVERFLOWS
counts each word that a channel cannot write. Such words arrive in the cycle of
the overflow and in the next, in which the drop takes effect, and one drop
therefore counts once or twice in each channel that overflows.

REALIGN bit 6, WINDOW_EXPIRED, exists in release 1.5's top
(``dawlish_top_fast_eco``) and reads 0 in every other level. It tells that
a channel's pending block start aged out while the realigner waited for a
match, which happens when the channels' skew at the realigner exceeds the
120-cycle start window. The bit is set in the core_clk domain in a cycle in
which all of the following hold:

* the realigner is in WAIT,
* all four channels are locked, and each has delivered a block start (valid
  with block start at the realigner's input) in an earlier cycle since it
  locked,
* some channel's pending start is cleared because its age reached 120
  cycles alone: there is no match, no drop and no new start on that channel
  in that cycle.

READ and FILL never set it, since each block start there ages out by design
while the next block is read without a new match. A start that ages out
while another channel is still acquiring, or has locked but not yet
delivered its first start (about 15 cycles after its TRACK entry), does not
set it either, so a normal start-up leaves it 0. The bit is cleared when a
snapshot captures it and by core reset, so each snapshot tells whether a
start expired since the previous capture. An expiry in the capture cycle
itself is reported by the next snapshot.

WINDOW_EXPIRED is read through SNAPSHOT like the other REALIGN fields. It
reads 0 while SNAPSHOT valid is 0, and otherwise the copy taken by the last
completed snapshot. A ring reset after node 0 has sent the snapshot's
request and before the answer clears the snapshot's valid flag, while the
core side still takes the capture, so an expiry that this capture clears is
never reported. A reset before the request leaves node 0 loses nothing: the
next snapshot reports it.

5 Requests that meet
====================

The outcome wherever two requests meet on one address or resource is listed in
the following table.

==========================================  ==================================================
Case                                        Outcome
==========================================  ==================================================
SRAM read and write on one address          Never issued: a word is read only while every
in one cycle                                channel has written two words beyond it. The model
                                            returns an unknown word.
COMMIT and a loop filter step at one edge   The step uses the old kp and ki, every later step
                                            the new ones. The accumulator is not written.
COMMIT while a transfer is in flight        Refused with E; staging and committed unchanged.
COMMIT and the core's own request           Before the core's transfer starts, one transfer
                                            serves both. Once it is in flight, the COMMIT is
                                            refused with E. The core's request alone leaves
                                            COMMIT busy at 0 until its transfer starts.
COMMIT while the core is in reset           Committed copy updated and the transfer deferred
                                            (busy reads 1); the core loads it after its
                                            release.
SNAPSHOT while one is in flight, or         Refused with E. The core side counts as in reset
while the core is in reset                  until its alive flag rises, 64 core_clk cycles
                                            after its release.
SNAPSHOT in flight at a core reset          Dropped unless its answer returned before the
                                            ring side saw the reset. A dropped SNAPSHOT
                                            clears busy, and valid and the status registers
                                            read 0 until a new SNAPSHOT completes.
Ring frame during a ring reset              Lost; ring_out_valid is 0 during the reset.
Ring frame during a core or lane reset      Served as usual.
Ring write and ring read to one register    Frames are served in ring order.
==========================================  ==================================================

6 First accepting cycle after a reset
=====================================

The first transfer that each port accepts after a reset of its domain is listed
in the following table. A release counts from the rising edge of the reset pin.

==============  ===============  ==========================================================
Port            Reset            First accepting cycle
==============  ===============  ==========================================================
adcN_valid      fclkN_rst_n      The third fclkN edge after the release, for a reset of
                                 at least 10 fclkN cycles; after a shorter pulse, 4 to 23
                                 edges after the release (the alive flag's low time).
adcN_valid      core_rst_n       About the sixth fclkN edge after the core release: the
                                 read side runs at the third core_clk edge, and the
                                 write side sees it three fclkN edges later.
ring_in_valid   ring_rst_n       Node 0: the seventh ring_clk edge after the pin's
                                 release (two synchronizer edges, then four cycles of
                                 holdoff). A partition's node: the third edge after the
                                 pin's release.
eq_valid        core_rst_n       0 until a block has been matched again.
tx_in_valid     core_rst_n       The third core_clk edge after the release (two
                                 synchronizer edges). A word offered earlier is lost.
==============  ===============  ==========================================================

What a read returns after a ring reset: staging and committed registers read
their reset values, SNAPSHOT reads 0, and status registers read 0 until a new
SNAPSHOT completes. Status registers also read 0 while a SNAPSHOT is in flight.
A core reset leaves the last completed snapshot readable when no SNAPSHOT is in
flight (section 5).
