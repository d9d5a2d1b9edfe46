.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

==============================
Dawlish-SYNC design review
==============================

1 Scope
=======

The plan was reviewed twice against the requirements alone, before the RTL,
by working concrete cases through it: area and pin counts against the
floorplan, budgets across boundaries and corners, clock and power plans, and
the design's own hazards. Each finding below gives the failing case, its
severity, the fix now in the specification or the reason for none, and the
testbench run or layout run that covers it. Testbench runs are named by their
plusarg (for example ``test=workload``).

2 First review
==============

The findings of the first review are listed in the following table.

====  ========  ====================================================  ==================================================  =============================
No.   Severity  Failing case                                          Fix                                                 Covered by
====  ========  ====================================================  ==================================================  =============================
R1    high      A lane 100 ppm faster than core_clk gains one FIFO    The specification derives the FIFO depth (8         ``test=fast_lane``;
                entry every 10,000 cycles and overflows after about   entries, 2 of margin), states the accepted rate     ``test=workload`` at equal
                40,000 cycles with no stated outcome.                 and gives the outcome of an overflow: the word is   frequency with phase offsets
                                                                      dropped and counted, the channel returns to
                                                                      SEARCH (specification, section 4.3).
R2    high      With one sample of holdover, a second timing move in  Two-sample holdover, a signed count of pending      ``test=drift``
                the same direction repeats where it must drop, and    moves, one move a block at a fixed block
                the block stays two samples off while locked.         position, advance-qualified pipeline (4.4).
R3    high      A 16-cycle lane reset in TRACK loses about 26 pairs   A lane flush or overflow returns the channel to     ``test=lane_reset``
                and leaves the block counter 52 samples late with     SEARCH at once, and a GI lock detector with a
                eq_valid high.                                        ring threshold does so after L_w weak blocks.
R4    high      A ring reset after a commit, or a core reset between  Staging and committed copies, request and           ``test=ring_reset``,
                a write and its commit, makes the core load wrong     acknowledge toggles reset by both domains, a        ``test=ring_access``; crossings
                values through an unqualified crossing.               core load only on a request (4.12).                 check of the sign-off command
R5    high      A read that starts one word behind the last           Read a word only while every channel has written    ``test=bubbles``
                channel's writer meets the write on one address       two words beyond it; start four words after the
                after one bubble and overtakes it after two.          last channel's boundary (5.2).
R6    medium    A two-entry output buffer loses a word when a         Four entries, reads issued against free entries,    ``test=backpressure``,
                registered eq_ready drops for two cycles.             a stated back-pressure budget (5.2, 5.4).           ``test=workload``
R7    medium    A separate pre-rotation stage makes the loop          Pre-rotation and the sample-1 phase add share the   ``test=loop_bound``
                CORDIC_STAGES + 7 cycles, over the bound.             first micro-rotation's stage (4.8).
R8    medium    Separately synchronized ring resets release a cycle   Node 0 accepts no frame for four ring_clk cycles    ``test=ring_access``
                apart, so a frame taken by node 0 at once reaches     after its release (5.6).
                node 1 in reset and is lost.
R9    high      At R90 the SRAMs' M4 supply rails run parallel to     SRAMs upright (R0 or MY), crossed by M5 straps;     top floorplan and the
                the M5 straps and miss them, and their pins leave     the top strip grows to about 40 um (9).             floorplan check script
                the M4 track grid.
R10   high      Five RVT cells on the forwarded clock take 172 to     No fclk mux at the top, capture flops on their own  per-lane forwarded-clock
                195 ps at SS, over the 150 ps limit.                  branch after the partition's mux in fast-Vt clock   report on the routed layout,
                                                                      cells, split 40 ps top and 110 ps partition (8).    (run 06: 101.7 ps)
R11   medium    About 367 nets cross the strip above u_channel1,      Track count for the strip and a routing corridor    top global and detailed
                against about 282 usable M6 tracks over the SRAMs.    held by placement blockage (9).                     route (run 05)
R12   medium    The top's utilization target was undefined (33, 79    Utilization is the top's cells and SRAMs over its   floorplan check script on
                or 52 % by three readings).                           core less partitions, channels and routing          each level's placement
                                                                      blockages, printed term by term (9).
====  ========  ====================================================  ==================================================  =============================

3 Second review
===============

The second review worked the cases below through the plan. Each held for the
plan, and each is fixed in the specification.

====  ========  ====================================================  ==================================================  =============================
No.   Severity  Failing case                                          Fix                                                 Covered by
====  ========  ====================================================  ==================================================  =============================
R13   high      The equalizer counts 256 words to find block          Once the first word of a block has been read, the   ``test=lane_reset``,
                boundaries. A block dropped after 100 words and a     rest of the block is sent as zero words, and an     ``test=backpressure``
                restart at word 0 shifts every later boundary by 100  offered word is held until taken, over the
                words, and eq_valid falling with a word offered       out-of-lock rule (5.2, 5.4).
                breaks valid/ready.
R14   high      A restart between one channel's block start and the   Block starts are matched only within a window of    ``test=bubbles``
                others' pairs block N+1 of one channel with block N   96 cycles; a newer start replaces an older one,
                of the others, with no error shown.                   and a start older than the window is discarded
                                                                      (5.2).
R15   high      Only the coarse frequency is loaded on entry to       The marker's correlation angle, advanced by 576.5   ``test=frequency`` (checks
                TRACK, so a residual phase of 180 degrees holds: the  fw to the first tracked boundary, is loaded into    decisions against the sent
                decision-directed detector sees no error and the      the accumulator (4.6).                              symbols, not only the model)
                channel locks with inverted data.
R16   medium    A ring reset that overlaps the core's request for     The core keeps a request-pending flag that no       ``test=overlap``
                settings after core reset clears the toggle, and the  ring reset clears, and the ring side answers it
                channel waits in IDLE until the next commit.          whenever it sees it (4.12).
R17   high      Step is written when a pair leaves the loop; during   One shared advance moves the accumulator,           ``test=loop_bound``,
                a lane gap about 17 corrections overwrite each other  rotators, loop and detector; the rx stream depends  ``test=bubbles``
                and the last is then added 17 times, so rx_data       only on samples and settings (4.2).
                depends on where gaps fall.
R18   medium    The top's drop analysis has 2.0 mW per SRAM but no    Each partition's M6 supply pins are loaded with     top static IR drop
                load for the partitions, about 90 % of the cells.     that partition's power from the sustained           (run 05: 3.47 %, open)
                                                                      workload (10).
====  ========  ====================================================  ==================================================  =============================

4 Found by the testbench
========================

The testbench's decision check, which slices the delivered words and compares
them with the symbols sent, found the following case in the plan.

====  ========  ====================================================  ==================================================  =============================
No.   Severity  Failing case                                          Fix                                                 Covered by
====  ========  ====================================================  ==================================================  =============================
R19   high      After a sample slip the pairs stay one symbol off     Each GI decision turns the phase by the quadrant    ``test=drift`` (454 of 6,382
                until the move at block position 160, which the       of the winning GI correlation, and the move turns   decisions wrong before, 0
                pi/2 removal turns into a quarter-turn error; the     back by its own quarter, so the loop never sees     after, on every channel)
                BPSK loop then settles 180 degrees off and delivers   the stretch as a phase error (4.10).
                inverted data while locked.
====  ========  ====================================================  ==================================================  =============================



5 Review of the first full pass
===============================

The first full pass of both levels was reviewed against the plan's floorplan,
grid and clock. The findings are given in the following table, with the run
records that cover them.

====  ========  ====================================================  ==================================================  =============================
No.   Severity  Failing case                                          Fix                                                 Covered by
====  ========  ====================================================  ==================================================  =============================
R20   high      Placement alone grew the top's logic from 840 to      Every cell that placement adds has a cause (port,   run 12: 5,120 cells (435 um2)
                1,665 um2 before any tree, and hold repair at the     long wire over 80 um, slew and load, fanout);       added before, 3,026 (241 um2)
                SRAMs and the realigner's registers added more; in a  timing-driven placement, which buffered 3,965       after; run 18: flat skew 27.5
                turned strip the rows would be 70 to 72 % full.       cells of none, is off. The SRAMs stay on the        ps
                                                                      register tree, balanced to the partitions'
                                                                      insertion, and each partition's clock pin gets one
                                                                      more tree buffer (8, 9).
R21   medium    The top's M5 straps cross a turned SRAM's pin edge    The turned strip stops the M5 straps at each        run 10: strap cut held by the
                and take the M5 tracks of about 20 pins a macro.      SRAM's grid halo and feeds the SRAM from M6. The    floorplan check; no routed
                                                                      final strip stands upright, where the pins are      turned strip (R25)
                                                                      reached on M4 (9).
R22   high      With the first grid and 28 feed points a rail the     The limit is split 0.75 % and 2.25 %; one           run 17: top 1.10 %; run 14:
                top dropped 3.82 %; the record charged 16.75 mW to    partition figure (its own sustained-workload run)   partition 0.19 %; run 18:
                each partition, where the analysis in fact loaded     in both analyses; the top fed where the chip's M8   1.29 % of 3 %
                7.33 mW and the 16 mW was the SRAMs' at 6.7 mW each.  straps cross its M7 straps, 238 points a rail
                                                                      (10).
R23   medium    At 35 % usable tracks the corridor needs 10 to 11 um  The corridor is derived from the net count in the   run 10: 12.15 um, 38,793 um2;
                over a turned strip, and the die came to 39,109 um2   floorplan script and held by the floorplan check;   upright: 14.85 um, 45,417 um2
                against a 39,000 um2 goal.                            the top's die-area goal is 40,000 um2.              (goal missed, R25)
R24   medium    The plan named the SRAMs R0 or MY in one section and  The orientations are one setting that the           make check-floorplan-fault:
                R90 in another; R90 puts the pins south, 2.4 um from  floorplan, the block check and the floorplan check  the check fails on a copy
                the partitions, and the floorplan check accepted      share; the check holds each pair mirrored.          with one SRAM turned
                only R0 and MY.
R25   high      A turned SRAM's 96 nm M4 rails end 24 nm short of     None within the kit's SRAM view: the SRAMs stand    runs 10, 11: 2,404 and 5,590
                its 24 nm pin squares. On the kit's right-way M4      upright, and the top misses 52 % (26.3 %) and its   router markers at the pin
                every access (a wire along the pin row or the 46 nm   die-area goal (45,417 um2).                         edges
                M4 bar of the M4 to M5 via) comes within 24 nm of a
                rail that needs 72 nm.
====  ========  ====================================================  ==================================================  =============================



6 Review of release 1.0's hold repair
=====================================

Release 1.0's top spent 2,360 cells on hold repair. The plan's revision for
release 1.1 was reviewed against the cause report of that layout (run 20);
the findings are given in the following table.

====  ========  ====================================================  ==================================================  =============================
No.   Severity  Failing case                                          Fix                                                 Covered by
====  ========  ====================================================  ==================================================  =============================
R26   high      Making the partitions' registers later did not cut    Each repaired endpoint is reported with its slack   run 20: 161 realigner ends
                the realigner's repair. Shift set it: a partition     by mode and corner and both clock arrivals, and     under the margin in shift, 1
                takes scan_clk from a leaf of the scan_clk tree, the  fixed where it arises: two tree buffers before      in func; flat scan_clk
                top's registers through the mux and the core_clk      each partition's scan_clk pin; no hold repair on    latency noted in shift;
                tree. Global routes read the top's tree late, and     global routes; no padding of ends that meet the     realigner 1,200 to 106 cells
                the repair padded ends that met the margin.           margin (specification, 8).
R27   high      Clocking a group early by its whole lack can break    Offsets are one tree level (about 36 ps at FF);     run 20: flat skew 81.6 ps at
                the flat skew limit: the realigner's capture          the realigner is not clocked early, since doing so  SS; try E at 99 ps
                registers early by 4.8 buffers would put them 109 ps  brought the spread to 99 ps and moved its repair
                from the latest register.                             into the SRAMs' write pins.
R28   medium    Moving the SRAMs with their writers cancels at the    Only the SRAMs' clock pins move: each pin's own     run 20: SRAM write pins 333
                write pins, so most of their repair would stay.       leaf buffer takes its input one level up, and the   to 8 cells, read pins 62 to
                                                                      read data absorbs the shift.                        3; flat hold at FF and SS
R29   medium    Chains stitched by location before the tree hop from  The early registers close their chain as one        run 20: flat shift hold +10.9
                early registers into later ones, and such a hop       segment, so that the chain's last hop goes to its   ps at FF, +37.2 ps at SS;
                misses hold by 10 to 30 ps.                           port (specification, 10).                           scan shift simulation, run 21
R30   medium    The port reference, the register nearest the mean     The offset is one level, not the lack over 0.85;    run 20: tx_in repair 596 to 8
                arrival, moves with an early group, so the first      the first stage's repair and the output ports'      cells; flat port slack before
                stage gains less than its offset and the output       setup were measured after the move.                 and after; eq_ready -33 ps,
                ports lose setup.                                                                                         tx_out +54 ps
====  ========  ====================================================  ==================================================  =============================


7 Review of release 1.2's ECO
=============================

Release 1.2 widens the block realigner's start window from 96 to 120 cycles,
as an ECO on release 1.1's routed top. The window's edges, the back-pressure
budget, the ECO's sign-off and its incremental route were worked through
concrete cases, and the faults found are given in the following table.

====  ========  ====================================================  ==================================================  =============================
No.   Severity  Failing case                                          Fix                                                 Covered by
====  ========  ====================================================  ==================================================  =============================
R31   high      A window counted at the pins misses by one cycle: a   The window is defined at the realigner's input, as  ``test=bubbles``: skews 121
                start whose lane FIFO takes one cycle more reaches    cycles between rx_block_start words, and 119        (no match), 120 and 119 at
                the realigner one cycle later, so a pin skew of 120   cycles at the pins always match (specification,     the realigner; 119.61 and
                can arrive as 121 and never match, while the same     5.2). The boundary is tested at stated lane phases  119.39 cycles on the pins
                pin skew at other phases matches.                     (0.11 and 0.83 ns).                                 (lane 2, then lane 0 behind);
                                                                                                                          make eco-bench-fault
R32   medium    The budget text (256 - 4 - 96 - 4 = 152, and 252      One budget derived from the RTL: the earliest       ``test=backpressure``: S = 0
                with no skew) follows no one formula. From the RTL    channel holds S + 5 words in steady flow with the   and 120, at 250 and 130
                the earliest channel holds S + 4 words at the first   output buffer full, so 250 - S cycles pass and one  cycles and one beyond; the
                read and S + 5 with it in flight, and the output      more overflows: 250 and 130 in release 1.2, 250     frozen RTL gave 250 and 154
                buffer keeps no entry free in steady flow.            and 154 in release 1.1 (specification, 5.2).
R33   medium    The ECO's configuration includes the top's limits     Both inherited misses stand in signoff/pending      run 23: SIGNOFF OPEN on the
                and keeps release 1.1's outline, so its die misses    under the ECO's configuration name, with release    die area alone
                the 40,000 um2 goal; with no pending row its          1.1's figures and cause, and release 1.2 is stated
                verdict is FAIL and release 1.2 reads as if it        as not signed off.
                could sign off.
R34   medium    An incremental route moves neighbouring wires, and    After routing the whole top is timed in both modes  runs 22, 23: one core_clk
                the new cells land beside the early core_clk          at SS and FF on the sign-off extraction, every      trunk gained 0.195 fF, 1,438
                branches. A trunk moved by a few ps can cause hold    clock pin's arrival is compared with release 1.1's  pins moved 0.2 to 0.6 ps, no
                misses outside the changed cones that the frozen      and every endpoint's slack, and the routed repair   endpoint fails; make
                clock-tree item does not see.                         runs on whatever fails (make eco-arrivals).         eco-arrivals
====  ========  ====================================================  ==================================================  =============================

The working of R32 also showed that the budget holds for a lock matched as
its last start arrives. A lock matched later, as when a dropped block's zero
words are still being sent while the new starts arrive, begins with more
words in the earliest channel and has a smaller budget: at S = 0, matches 47
and 97 cycles late left 205 and 155 cycles in a bench probe that is not a
test. The specification states the budget with that condition.

8 Review of the 1 GHz grade
===========================

Release 1.3 is a 1 GHz speed grade of release 1.2. Its plan was read against
the requirements, the grade's limits and the landed testbench, patches,
floorplan scripts and run records, and the grade's testbench and synthesis
were then worked through at both periods; the layouts of runs 25 and 26
then closed or left open the plan's rows. The faults found are given in the
following table; R35 to R38 are the plan's, and R39 and R40 were found at
1.000 ns.

====  ========  ====================================================  ==================================================  =============================
No.   Severity  Failing case                                          Fix                                                 Covered by
====  ========  ====================================================  ==================================================  =============================
R35   high      The testbench reads only the core period; every lane  A testbench patch in fast/, applied after release   run 24: bench 21 of 21 at
                period is 1.176 ns as a literal, and the drift and    1.2's patches: lane periods and factors follow the  1.000 ns, 8.0 samples a
                fast-lane tests scale it. At 1.000 ns the lanes       core period and phases are fractions of it. It is   cycle; make
                deliver 0.85 pairs a core cycle, the workload reads   neutral at 1.176 ns and is locked before any        fast-bench-neutral (12 of 12
                6.8 samples a cycle, the fast lanes overflow nothing  layout of the grade (specification, 12.4).          equal) and make
                and the skew tests' phases drift.                                                                         fast-bench-fault
R36   medium    The 1 GHz top keeps release 1.1's outline (45,417     The top's two inherited misses stand in             run 24: 3,302.9 um2, 58.6 %
                um2 against 40,000, start 26.3 % against 52 %), so    signoff/pending under its name. The partition's     (make fast-check-area); runs
                it can be OPEN at best. The partition's fixed core    outline is set, its synthesis is held to the        25 to 27: start 58.6 %, LEF
                of 5,641 um2 at 58 % +- 2 points holds only 3,159 to  window, and its speed comes from threshold voltage  equal to release 1.1's (make
                3,385 um2 of synthesized cells.                       and sizing after placement.                         fast-lef), both pending rows
                                                                                                                          fail as listed (make
                                                                                                                          fast-check-floorplan-top)
R37   medium    eq_ready's fanout tree and east port registers are    The source is read from the path; the 161 output    runs 26, 27: +101.3 ps flat
                already built, and release 1.1's +26.0 ps flat was    registers and their select are clocked later        at SS; the select tree is
                measured with them, so about -70 ps remain at 1.000   within the 50 ps clock check and the flat skew,     183.6 ps faster in SLVT, so
                ns.                                                   the select tree gets faster cells, and hold and     no later branch was built;
                                                                      eq_data setup are checked again.                    eq_data +338.6 ps setup and
                                                                                                                          +50.8 ps hold flat at FF
R38   medium    tx_in had +54.7 ps with stage 1 one tree level early  Each early group's offset is a sized branch inside  open in release 1.3 (closed by
                                                                                                                          R41, release 1.4): runs 26,
                                                                                                                          27 keep the
                and +85.5 ps without, where hold failed by 26 ps at   its window, not whole tree levels, checked against  whole level (tx_in +53.0 ps
                FF. At 1.000 ns the two whole-level settings give     hold at FF, the clock check and the flat skew.      flat, 1,237 hold cells, 469
                -25.3 ps, or +5.5 ps with the 596 hold cells back.                                                        at stage 1); a two-buffer
                                                                                                                          branch cut them to 414 and
                                                                                                                          51 but broke the 60 ps clock
                                                                                                                          slew (run 26, section 4)
R39   medium    The checker matches an equalizer block by its first   The lookup searches only the blocks after the last  run 24: test=ring_access
                word. At 1.000 ns two of channel 3's blocks in        one read (fast/tb.patch). A block read twice would  passes at both periods
                test=ring_access start with the same word, and the    still match no block.
                lookup took the block already read: 256 word errors
                on a correct design.
R40   medium    The plan asks for lane phases that give FIFO          The skew tests cover hand-offs of 2.91 and 2.29     not met: run 24's phase sweep
                hand-offs at the second and third core_clk edge.      cycles after the write at both periods; the         in 1 ps steps at 1.176 and
                With no clock or data delay in the simulation, every  second-edge case is listed as untested              1.000 ns (scratch runs); run
                word is handed on at the third edge after its write,  (specification, 12.4).                              27's bench, unchanged, runs
                at every phase and both periods.                                                                          the same two hand-offs
====  ========  ====================================================  ==================================================  =============================

Release 1.4 recovers the 1 GHz top's hold repair and threshold voltage in
place. Its plan was read against release 1.3's records and the top's stage
scripts before any layout; the cause report of run 28 and the tries of run
29 then closed its rows. R41 to R44 are the plan's. R38, left open by
release 1.3, is closed by R41's branch.

====  ========  ====================================================  ==================================================  =============================
No.   Severity  Failing case                                          Fix                                                 Covered by
====  ========  ====================================================  ==================================================  =============================
R41   high      The plan sized the pass-through's branch against the  The reference is the mean of all the top's          runs 29, 30: 47.0, 45.0 and
                port registers' mean, but sign-off and the port       core_clk registers, and an offset X needs a move    43.3 ps at SS, TT and FF
                constraints count from the mean of all the top's      of X / 0.69. The 42.8 ps was read on the            against 50; clock slew 50.1
                core_clk registers, and run 26's two-buffer try read  placement's wires, which read such an offset 11 to  ps at TT (BUFx2: 77.8 ps);
                42.8 ps in the flow and 26.0 ps at sign-off.          17 ps high (run 28), so each branch size is judged  make fast-port-clock
                                                                      on the routed layout by sign-off's item: one BUFx4
                                                                      RVT two tree levels up.
R42   high      The top's slack overstates a port path's (tx_in       The threshold-voltage return keeps the cells of     runs 29, 30: flat tx_in +59.4
                +71.0 ps at the top, +53.0 ps flat), so a return      the setup paths from tx_in and eq_ready; port       ps and eq_ready +102.7 ps of
                judged on the top's slack could take tx_in and        paths are judged by flat timing after each try.     setup at SS, eq_data +69.4 ps
                eq_ready below 0 flat.                                                                                    of hold at FF
R43   medium    The route stage sized slew drivers after its only     Hold is repaired in the route stage's last sizing   runs 29, 30: make fast-hold-
                hold repair, the route ECO repaired only negative     round; the margin is the largest loss of a          margin, largest loss 0.0 ps;
                slack and skipped ports, and the 10 ps margin was     repaired endpoint from repair to sign-off, 0.0 ps,  sign-off hold at FF +0.2 ps
                not derived.                                          so 0 ps; the routed ECO repairs every endpoint      func, +1.5 ps shift
                                                                      under it, output ports included.
R44   medium    Returning SLVT cells after hold repair leaves the     The return runs on the extracted wires before the   runs 29, 30: SLVT 704 to 307
                hold buffers behind cells that are slow again.        route stage's hold repair, ahead of the route       before the repair, 307 at the
                                                                      edit's lock, which keeps repair from changing       end (release 1.3: 557); 102
                                                                      cells.                                              hold cells, all RVT
====  ========  ====================================================  ==================================================  =============================

Release 1.5 gives the 1 GHz top spare cells and adds REALIGN bit 6 by a
metal-only ECO on them. Its plan was read against the realigner's RTL, the
register map, the sign-off command's frozen table and the 1 GHz top's
layout before any work; R45 to R51 are the plan's, listed in the following
table.

====  ========  ====================================================  ==================================================  =============================
No.   Severity  Failing case                                          Fix                                                 Covered by
====  ========  ====================================================  ==================================================  =============================
R45   high      The realigner stays in READ from block to block       The bit counts an expiry only in WAIT.              run 31: the whole workload
                without a new match, so every block start ages out                                                        reads bit 6 = 0; skews 119,
                at 120 with all channels locked, no match, no drop                                                        120 (0) and 121 (1); a copy
                and no new start; without a state term every                                                              without the WAIT term fails
                snapshot in normal traffic would read bit 6 = 1.                                                          test=workload
R46   high      The frozen table's layers list names what stays       layers lists the held layers (M1, V5, M6, V6, M7);  the ECO's frozen item in run
                unchanged; a list of the changed layers (M2 to M5,    keep also holds clock_tree, since the spare flops   35 (R52)
                V1 to V4) fails at the first spare input moved.       are tree sinks in the base.
R47   high      The all-locked, match and drop nets join the four     A net that only gains a load keeps its wiring and   runs 33, 34: nets rerouted,
                columns; tapping such a net re-routes it, and run 22  gets one branch; per-column terms are built by      the arrival comparison, and
                lost 169 ps on the start_pending cone from 70 to 80   their registers and only their OR and the global    setup at SS on the
                um of extra wire, against +13.0 ps at the 1 GHz top.  terms travel, on M2 to M5 (R53).                    start_pending and
                                                                                                                          read_pointer endpoints
R48   medium    A channel's first block start follows its lock by     A channel counts only after its first block start   run 31: test=core_reset,
                about 15 cycles, so a start pending elsewhere can     since it locked (a spare flop per column).          channel 3 locking 14 cycles
                age out with all four locked at a start-up.                                                               before its first start (bit
                                                                                                                          0); a copy without the term
                                                                                                                          fails it
R49   medium    Skew 120 is the only case in which the age reaches    A test at skew 120 (matches, bit 0).                run 31: both skew-120 cases;
                the window in the match cycle, so the only one that                                                       a copy without the no-match
                needs the no-match term.                                                                                  term fails test=bubbles
R50   medium    Status reads 0 while a snapshot is in flight, and a   The interface specification states both cases.      run 31: the in-flight read
                ring reset between capture and answer clears the                                                          (0) and the ring-reset case
                valid flag, so an expiry that the capture cleared is                                                      (0); R54
                never reported.
R51   medium    The qualified crossing names the RTL's held register  The ECO's configuration names the bound spare in a  run 35: the ECO's crossings
                and the cone script stops where the netlists hold     qualified crossing of its own; the change table     and equivalence items; make
                different registers, but bound spares keep their own  binds each new register to a spare flop.            fast-eco-crossing-name
                names and the patched RTL adds six registers.
====  ========  ====================================================  ==================================================  =============================

R52 to R57 were found while the change was built: on the bench (run 31),
in the binding and the ECO's tries (run 33) and in its sign-off runs. They
are listed in the following table.

====  ========  ====================================================  ==================================================  =============================
No.   Severity  Failing case                                          Fix                                                 Covered by
====  ========  ====================================================  ==================================================  =============================
R52   high      The sign-off command's frozen item counts each V1     The item stays open under a 'tool:' row; each       runs 33, 35: 0 differing M1
                via among M1's shapes, and every cell pin of this     via's M1 shape lies inside the pin, and the XOR of  polygons; 158 vias counted in
                kit is on M1 and reached through a V1 via, so any     the two GDS files' M1 stands in (make fast-eco-     run 33
                spare connected reads as an M1 change and the held    masks, seen failing on M2).
                M1 of R46 fails.
R53   high      Tapping a register's own output or a weakly driven    An equal net with 150 ps of setup slack in the      run 33: the arrival
                net on the realigner's critical path slowed it:       base, or the most that any has, is tapped, the      comparison meets setup
                rx_start_q[3]'s output loaded with 10.3 fF cost a     nearest of those; WAIT, all locked and match are    everywhere; channel 3's fill
                read-pointer path 74 ps, and all locked's AND4        tapped by one buffer at their drivers.              count still loses 110 ps
                loaded by a stand-in and a 15 um branch cost 85 ps.                                                       (+14.5 ps left)
R54   medium    A ring reset after node 0 has sent the snapshot's     The interface specification states the window from  run 31: the reset between
                request but before the capture still lets the         the request to the answer.                          capture and answer (0); the
                capture clear the bit, so the expiry is lost from                                                         earlier reset was seen on a
                the request on, not only after the capture.                                                               scratch copy of the bench
                                                                                                                          only
R55   low       A channel counts from the cycle after its first       The interface specification says 'in an earlier     by reading; no test
                block start, so an expiry in the same cycle as        cycle'.
                another channel's first start does not set the bit.
R56   low       The no-drop term is never true in WAIT, since drop    Kept as the definition states; the start-up case    run 31
                is set from READ for one cycle; a late channel at     reads the bit right after the late channel's first
                R48's phase lags by 121 to 135 cycles and then never  start.
                matches unless a lane moves; the model's start
                timing can slip a cycle in four tests that do not
                depend on it.
R57   low       The control region by the realigner's state ran out   None in this release; a later base would give the   run 33: spares.rpt's findings
                of NOR2 and NAND2 spares within 30 um, and the        control region more clusters.
                clusters by channels 2 and 3's input registers out
                of buffers, so eight gates took stand-ins, and
                channel 3's valid copy is an XOR2.
====  ========  ====================================================  ==================================================  =============================

9 Review of the channel's status and weak-block exit
====================================================

Release 1.6 mends the channel partition of both grades. Its faults were
found by reading the channel's status path and exit decisions against the
specification, by cases worked at the ports and by the sign-off command's
mutation check, and are listed in the following table.

====  ========  ====================================================  ==================================================  =============================
No.   Severity  Failing case                                          Fix                                                 Covered by
====  ========  ====================================================  ==================================================  =============================
R58   medium    STATE's rx_locked bit came from the rx port's         Bit 2 is taken from the state itself, and the       ``test=loop_bound`` (sweep;
                register, which follows the state one edge later, so  weak count clears at the entry's own edge.          every status read); the old
                a capture at the edge after a time-out read 0x05 and                                                      RTL reads 0x05, 0x03, 0x47,
                after a TRACK entry 0x03; the weak count cleared one                                                      0x45 and 0x43 (run 36)
                edge after the entry, so an entry with the count at
                L_w read 0x43.
R59   medium    The weak-limit exit passed through a register, so a   The exit takes effect at the deciding advance, so   ``test=bubbles`` (X = 1, 2,
                gap-free lane advanced one pair more in TRACK than a  SEARCH's 64 ignored pairs are the same on every     3 and 0); the old RTL splits
                sparse one before SEARCH's blanking began; with a     lane.                                               the channels at X = 1 and 2
                short preamble 1 or 2 samples after the ignored                                                           (run 36)
                pairs, channels with equal samples decided
                differently, and a capture in that cycle read 0x47.
R60   medium    The depth derivation had no term for the pointer      Each pointer and alive-flag path is bounded to      make fifo-crossings: both
                paths, and the constraints bounded them by a period   half a period; section 4.3 derives the term.        ways 478.3 ps at SS against
                each way, enough to use up the 2 entries of margin.                                                       1,176, 453.9 against 1,000
                                                                                                                          (run 37)
R61   low       CI ran the early constraint check on two of the six   CI runs it on every level, on the placed DEF where  CI (26 to 30 steps)
                levels.                                               it places the level, else on the netlist.
R62   medium    Once the weak count clears at the entry, the          A time-out ends TRACK with the decision pair in     ``test=loop_bound``; a copy
                detector's TRACK input feeds only the decision, and   the rotators, and the weak count must keep its      with that input read in
                a fault that reads it 1 in SEARCH too survived the    value after the pair has left them.                 SEARCH fails it (runs 36,
                bench: pairs still in the rotators after a time-out                                                       37: survivor 21), run 38
                keep their tracked tag, so such a fault decides in
                SEARCH and changes the count.
====  ========  ====================================================  ==================================================  =============================

The following weaknesses were found while the change was built and stand
as listed.

- A SNAPSHOT accepted within the first ring cycles after a ring reset and
  still deferred at a core reset stays busy and completes after the
  release, where the interface specification gives it as dropped. Node 0
  passes no frames in those cycles, and no sequence at the ports was found
  that reaches it.
- The release 1.1 and 1.2 testbenches pair an eq block with a model block
  by its first word alone, so a settled noise-free lane can match an older
  block; the 1 GHz grade's patch mends this for its grade only. The capture
  sweep gives lane 0 noise to keep clear of it.
- The capture sweep's start offsets were measured on this RTL. A latency
  change of more than about four cycles in the lane, ring or snapshot path
  makes it fail with no capture found, not pass. It runs at one ring-to-core
  phase, and the weak-limit part draws its gaps from the bench's seed.
- Laid out with the mended partition's views, the 1 GHz top holds 841
  SLVT cells against fewer than 557; section 10 gives the cause, three
  attempts at it and what limits them.
- The partitions' own draw of the mutation check left survivors 4, 29, 33
  and 96 (run 38), which no earlier record lists. Survivor 33, a read Gray
  pointer that leaves its flush at 2, runs the reader ahead of the writes
  after a core reset under traffic, and a lane gap then replays old
  entries; ``test=core_reset`` now pauses every lane for 20 cycles after
  the relock and fails on a copy with that fault (run 39). The other three
  change no port that the specifications define. Survivor 4 raises
  rx_block_start only in cycles with rx_valid 0, where the interface
  specification gives it no meaning and the realigner does not read it.
  Survivor 29 changes the block position of untracked pairs alone, which
  every user ignores, and the TRACK entry sets it to 0. Survivor 96 loads
  the wrong held sample only when a drop is due with the FIFO empty and is
  then cancelled, which only a TRACK exit does, and the pair built then is
  untracked and falls among the 64 pairs that SEARCH ignores; this last
  margin of one sample was found by reading and not simulated.

10 Review of the 1 GHz top's SLVT target
========================================

The plan's revision for release 1.5 (architecture, section 15) has the
1 GHz base keep every target that release 1.4 met, SLVT under 557 among
them. Release 1.6 listed the target as missed with no attempt at its
cause, and no own check counted it.

====  ========  ====================================================  ==================================================  =============================
No.   Severity  Failing case                                          Fix                                                 Covered by
====  ========  ====================================================  ==================================================  =============================
R63   medium    The 1 GHz top holds 841 SLVT cells, and nothing       ``make fast-slvt-cells`` and ``make                 Both counts fail on the
                failed on it. The east port region holds its 418      fast-eco-slvt-cells`` count the routed netlists     layout (a listed miss); the
                registers alone, so the gate that drives an eq_data   against 557. Three attempts placed those cells by   fault copy with every RVT
                register's D pin, the inverter behind a tx_out        their registers and pins (run 40): every one but    cell as SLVT fails it
                register and the port buffers stand outside it, and   the first draw met the count, at 56 to 383 SLVT     (``make
                each such path crosses the region twice. Setup        cells, and every one left 1,010 to 1,807 hold       fast-slvt-cells-fault``)
                repair on global routes then inserts 1,954 buffers    repair cells against 400 at most. The layout
                and spends SLVT on them.                              stays, and the target stays missed at 841.
====  ========  ====================================================  ==================================================  =============================

The hold cells of the attempts stand before the realigner's capture
registers (546 to 960 against 34) and, where the placement changed ahead
of the tree, before the pass-through's first stage, whose sized branch
then lost 14.7 to 32.2 ps of its offset (run 40). In the attempt whose tree is
release 1.6's, the capture registers had more than 10 ps of hold at the
route's first extraction and missed by up to 12.5 ps just before its hold
repair, which then spent about five cells on each; what moves them there
was not found, and this stands as the limit of the target.

