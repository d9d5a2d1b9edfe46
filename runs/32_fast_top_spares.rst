.. ===========================================================================
.. 32_fast_top_spares.rst : the 1 GHz top's base layout with spare cells
.. ===========================================================================

=====================================================
Run 32: spare cells in the 1 GHz top's base layout
=====================================================

1 Run
=====

The 1 GHz top was laid out again from its floorplan in the build of
release 1.4 (run 30), with 8 threads, by one command::

    make -o flow/common/place.tcl -o flow/common/clock.tcl LAYOUT_THREADS=8 \
        layout build/dawlish_top_fast/dawlish_top.lef LEVEL=dawlish_top_fast

Both scripts gained a step that runs only where a level's setup names
spare clusters, so every other level runs the commands that it ran before.
The two ``-o`` options keep make from laying those levels out again for
the newer scripts' dates alone; a clean build lays them out as before. The
stages took 15 min 16 s by their own clocks (``times.txt``: floorplan 3 s,
place 11 s, clock 46 s, route 732 s, route ECO 64 s, final 60 s).

``make handoff-fast`` then ran its hand-off in a make of its own, which
does not take ``-o``, so it laid the 1 GHz partition out again from its
placement and the top again from its floorplan. The partition's final DEF
came out byte for byte as the one that its release sign-off judged (the
same SHA-256 as in that report's inputs), and the top as before it: ``make
fast-spares`` gave the same report, line for line. The partition's GDS
differs from the judged one in its header's date alone, and the top's
levels check asks for a run of the partition on that very GDS, so the
partition's whole sign-off was run again::

    signoff run signoff/dawlish_channel_fast.toml --out build/signoff/dawlish_channel_fast

and then the top's, on the settled build::

    signoff run signoff/dawlish_top_fast.toml --out build/signoff/dawlish_top_fast --record

which wrote the grade's top's rows of ``runs/signoff.csv``. Two earlier
whole runs of the top gave the same figures: the first, without
``--record``, failed only its record item, on run 30's cell area and wire
length, and the second ran beside the hand-off's rebuild and failed only
its levels item, on the partition's new GDS. ``make fast-own-checks``
followed the hand-off, and ``fast-port-clock``, ``fast-slvt``,
``fast-leakage``, ``fast-hold-groups``, ``fast-spares`` and
``fast-spares-fault`` were run again on the settled build with the same
results.

Release 1.4's figures come from run 30. The tries of section 3 ran the
grade's stage scripts in scratch folders from this run's floorplan, with a
setup overlay; a scratch run of release 1.4's setup there gave run 30's
final figures again (10,332 cells, 1,456.5 um2, flow setup +11.8 ps).

2 Verdicts
==========

The sign-off command's summary line::

    SIGNOFF OPEN dawlish_top_fast (not signed off): 27 passed; open: goals; not applicable:
        lock, frozen, antenna, rebuilt, faults, record

The report, excerpt::

    PASS  slack        39 of 39 items passed
    PASS  clocks       13 of 13 items passed
    PASS  power        8 of 8 items passed
    PASS  ir           2 of 2 items passed
    OPEN  goals        1 of 2 items passed
            fail die_area_um2: 45417 (at most 40000) [open: the 1 GHz top keeps release
            1.1's die, ...]
    port_skew/func/SS/core_clk pass 0.035568 ns (at most 0.05),
        u_pass_through.stage_data[183]$_DFF_P_/CLK at 0.3432, mean 0.3787
    port_skew/func/TT/core_clk pass 0.037551 ns (at most 0.05)
    port_skew/func/FF/core_clk pass 0.038485 ns (at most 0.05)
    slew/func/TT pass 43.25 ps (at most 60), u_output_buffer.eq_data[130]$_DFFE_PP_/CLK
    drop/VDD pass 1.2884 % (at most 2.25), 9.02 mV at u_sram0.u_macro
    drop/VSS pass 1.1771 % (at most 2.25), 8.24 mV

The spare report (``make fast-spares``)::

    spares 208 in 16 clusters, 208 held as placed, 384 inputs tied; 1.92 % of the
        top's 10807 cells; area 28.46 um2
    mix     flop 32, nand2 32, nor2 32, inv 32, aoi22 16, oai22 16, xor2 16, buf 32
    power   leakage 0.025 uW at TT; clock 23.074 uW at TT (flops' internal 15.612 uW,
        clock pins 7.461 uW at 0.7 V)
    reach   flop   strip  37.89 um (u_pass_through._0712_), every own cell 122.02 um
    PASS spares.column3 flop 4, nor2 6, nand2 4, oai22 2, inv 4, buf 4 within 30 um
        of (109.8, 111.9)
    PASS spares.registers flop 4, gates 18, buf 4 within 30 um of (36.1, 116.8)
    PASS spares: 208 spares held as placed, tied and open: 0 failures

and ``make fast-spares-fault`` failed the same check on a copy of the final
DEF with spare_col1a_nand2_0 moved by one site, as intended. The whole
report, with the cluster table, is ``build/checks_fast/spares.txt``. The
spares' clock power is the spare flops' internal power with core_clk at
1 GHz and every data pin held, plus their clock pins' capacitance switched
at 1 GHz at 0.7 V; the tree buffers that they add are not in it.

Every own check of the grade passed (``make fast-own-checks``): the
hand-off's 19 views read back, scan shift through all 18 chains (chain 16
holds 1,708 flops, the 32 spare flops among them), the four-state runs,
flat timing, the forwarded clocks and the summed drop, and the hand-off's
fault run failed as intended. ``make fast-slvt``::

    PASS slvt.dawlish_top_fast                   4.1 % SLVT (442 of 10807 cells), at most 32 %

Port registers' clock (``make fast-port-clock``)::

    port_clock SS ... port registers 683  most ahead -35.4 ps (u_pass_through.stage_data[183]...)
    port_clock TT ... port registers 683  most ahead -37.5 ps
    port_clock FF ... port registers 683  most ahead -38.4 ps

(sign-off: 35.6, 37.6 and 38.5 ps).

3 Cause and fix
===============

*Try 1, the spares alone.* With release 1.4's settings and the spares
placed, the flow ended at +9.0 ps setup and 216 hold cells, but sign-off's
port-register item read 72.6, 64.9 and 59.8 ps at SS, TT and FF against
50 ps. The tree builder built the core_clk tree one level deeper (11 levels
against 10, 105 buffers against 83), below the pass-through branch's tap:
the mean arrival of the top's registers rose by about 28 ps at the tree
while the first stage rose by 5 ps. The second stage's clock gate also got
a leaf buffer of its own, which the sized branch keeps, so its 257
registers came 27 ps later and the flow's skew read 102.9 ps.

*Tries 2 to 4, moving spares.* Spares kept 20 um clear of the pass-through's
clock gates gave release 1.4's tree back (10 levels, 67.2 ps of skew at the
tree), but a reach cluster then took the free pocket by the east pins,
away from the cell that it was made for, and tx_out read -70.5 ps in the
flow. With each
cluster's sites bounded to its search radius and reach counted from the
SRAMs' halo, the first gate got a leaf of its own instead: sign-off read
-6.6 ps of setup from eq_ready and 89.1 ps of clock slew at
u_pass_through.out_valid. A 30 um clearance gave a 12-level tree, and
spares put on the stretches that the first placement left under half full
gave 129 and 155 ps of skew at the tree; neither was routed. The tree's
depth follows small changes of the placement and did not settle by moving
spares, so try 1's placement is kept (the site bound and the reach from
the halo change nothing there) and the clock is mended at its cause.

*Fix.* The pass-through's two stages take branches of their own. The first
stage takes two BUFx4 RVT in series from the same tap, which moves it
toward the mean by about the level that the tree gained; the second stage
keeps its one buffer, so that its registers, the top's latest, do not move.
The flow read the first stage's offset as 46.1 ps on the placement's
wires, and sign-off reads 35.6 to 38.5 ps.

4 Figures
=========

The base beside release 1.4 is given in the following table. Slack is in
ps, sign-off's for the top and the flat sessions' for flat timing.

============================================  ======================  ======================
Figure                                        Release 1.4 (30)        Run 32
============================================  ======================  ======================
Hold repair cells (fast-hold-groups)          102                     170
SLVT cells, share                             307, 3.0 %              442, 4.1 %
Cells (taps, fill, decaps aside)              10,332                  10,807
Top cell area, um2                            1,456.5                 1,534.1
Power at TT, mW                               106.308                 106.840
Own logic's power at TT, mW                   9.013                   9.545
Leakage at TT, mW (own cells)                 1.0379 (0.0067)         1.0406 (0.0094)
Top setup func SS / TT / FF                   +13.0/+155.2/+221.1     +15.0/+133.3/+195.9
Top setup shift SS / TT / FF                  +779.6/+865.0/+905.0    +771.9/+859.4/+904.1
Top hold func SS / TT / FF                    +30.7/+15.7/+0.2        +24.1/+17.3/+2.6
Top hold shift SS / TT / FF                   +11.6/+8.5/+1.5         +18.6/+14.6/+3.5
Flat setup func SS, core_clk                  +9.1                    +5.7
Flat hold func FF, core_clk                   +0.9                    +3.4
Flat hold shift SS / FF                       +38.6/+7.8              +35.7/+3.7
eq_ready setup SS / hold FF, flat             +102.7/+7.5             +5.7/+26.1
tx_in setup SS / hold FF, flat                +59.4/+13.9             +8.8/+19.5
eq_data setup SS / hold FF, flat              +99.1/+69.4             +145.4/+63.1
Port-register item SS / TT / FF, ps           47.0/45.0/43.3          35.6/37.6/38.5
core_clk skew / insertion, flat SS, ps        73.9/374.8              72.6/405.0
Clock slew at TT, ps                          50.1                    43.3
Forwarded clock, worst lane, ps               95.0                    95.1
Lane spread, lanes 0 to 3, ps                 9.1/37.8/42.2/23.5      29.7/9.3/9.2/8.9
Drop, top VDD / summed                        1.280 % / 1.497 %       1.288 % / 1.505 %
============================================  ======================  ======================

The spares' own figures are given in the following table.

============================================  ==========================================
Figure                                        Run 32
============================================  ==========================================
Spares, clusters, share                       208 in 16 clusters, 1.92 % of the cells
Mix                                           32 flop, 32 nand2, 32 nor2, 32 inv,
                                              16 aoi22, 16 oai22, 16 xor2, 32 buf
Tie cells                                     32 TIELOx1, at most 12 inputs each
Area                                          28.46 um2 (ties 1.40 um2 more)
Leakage at TT                                 0.025 uW
Clock power at TT                             23.1 uW
Largest distance, own cell of the strip       37.2 to 38.4 um by type
Largest distance, every own cell              121.4 to 122.5 um by type (pin bands)
============================================  ==========================================

Hold cells by group (``make fast-hold-groups``, release 1.1's top
beside)::

    final  all                       271    170
    final  sram_write                  8     61
    final  other                      37     47
    final  partition_input            80     39
    final  sram_read                   3     14
    final  pass_through_first          8      9

The cell area, power and hold cells rise by more than the spares' share:
the deeper tree and its repair added 235 cells beside the 240 spares and
tie cells, and the SRAMs' write pins took 61 hold cells (run 30: none),
whose cause was not read (``make fast-hold-causes`` was not run).

5 Not run, weak
===============

The eq_ready path now sets flat setup at +5.7 ps (run 30: +102.7 ps), and
tx_in has +8.8 ps flat; both hold, with little to spare. Channel 3's
rx_start_q register stands 69 um from the nearest spare flop of its
column, because the placement put it 73 um from that channel's lock
register. ``make fast-hold-causes``, ``fast-hold-margin``, the bench runs
of ``fast-checks``, ``make signoff`` and CI were not run; the hold margin
of 0 ps is release 1.4's, not derived again on this layout. The other
levels' final DEFs were not compared with run 30's, since they were not
laid out again.
