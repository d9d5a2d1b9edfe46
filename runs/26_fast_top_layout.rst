.. ===========================================================================
.. 26_fast_top_layout.rst : the 1 GHz top's layout, eq_ready, tx_in, sign-off
.. ===========================================================================

============================================================
Run 26: the 1 GHz top's layout, eq_ready, tx_in and sign-off
============================================================

The layout of ``dawlish_top_fast`` was built in the working build at commit
835c192 with run 25's partition views in all four slots, by ``make layout
LEVEL=dawlish_top_fast``, and judged by ``signoff run
signoff/dawlish_top_fast.toml --record``. The sized-branch tries of
section 4 ran in a second build at commit 2b3a7c8, and their setting was
taken back (5eb5970). The release run (run 27) built the top again from a
clean checkout. Figures are in ps at SS for setup and at FF for hold.

1 Floorplan
===========

The grade's setup (``flow/dawlish_top_fast/setup.tcl``) only adds the SLVT
cells' abstract; outline, pins, SRAM and partition places, corridor and
power grid are release 1.1's, and the floorplan stage printed the same
outline: die 292.032 x 155.520 um, partitions at y 4.32, SRAMs at y 101.52,
corridor at y 138.24. ``make fast-check-floorplan-top``::

    PASS corridor.height        14.85 um across the core, 14.75 um needed by 486 nets with 183 over the strip and 0.00 um for pins
    FAIL utilization.start      26.3 % at the floorplan, specification 52 %
    PASS utilization.placed     30.1 % after placement, at most 80 %
    PASS channels.width         4 partitions, widest channel 10.368 um, at most 12 um
    PASS macros.orientation     8 macros, 0 faults
    FAIL 1 checks of the dawlish_top floorplan

The start stays in ``signoff/pending`` under the grade's name with release
1.1's cause, beside the die area's row.

2 Layout
========

The flow's figures by stage (``build/dawlish_top_fast/*.figures``)::

    stage          setup WNS    hold WNS    cells    area um2
    tree            -189.0        -33.5     8,941    1,232.1
    clock            +32.9        +10.0     9,536    1,431.0
    global route    -132.4        -28.7     9,536    1,431.0
    repaired         +27.3        -26.8     9,968    1,495.0
    route            +46.1         -4.8    10,265    1,520.5
    route ECO        +56.3         +0.6    10,265    1,520.5
    final            +56.3         +0.6    10,265    1,520.5

Global routing first overflowed by 30,771 tracks and ended at 321 tracks on
242 edges, all at the strip's east end (tightest area 118 %), as release
1.1's top did (388 tracks on 291 edges); detailed routing ended with 0
markers. The route stage took 958 s. The core_clk tree at the top gives
299.0 to 351.1 ps to the top's registers, 299.0 to 317.7 ps to the SRAMs
and 138.7 to 140.8 ps to the partitions' pins. SLVT is 557 of 10,265 cells
(5.4 %, ``make fast-slvt``); release 1.2's top has none.

3 eq_ready (R37)
================

The plan expected eq_ready to miss by about 70 ps. The path was read flat
(both netlists, sign-off's extraction, func at SS) in both releases:

=============================  ===========================  ===========================
Part of the path               Release 1.2, 1.176 ns        Release 1.3, 1.000 ns
=============================  ===========================  ===========================
Port reference (a partition    392.7 ps, 530 ps input       380.9 ps, 450 ps input
register's clock pin)          delay                        delay
eq_ready pin to the register   516.5 ps, 12 cells: two      332.9 ps, 8 cells: one SLVT
input                          port buffers (62 ps in an    port buffer, NOR2, OR2, INV,
                               RVT BUFx4), INV, AND2, OR2,  a two-level select tree and
                               a four-buffer select tree,   AO332, all SLVT
                               AO332 (85 ps), rebuffer
                               (58 ps)
Capture clock, eq_data[n]      340.2 ps                     325.4 ps
Slack                          +27.2 ps (eq_data[112])      +101.3 ps (eq_data[21])
=============================  ===========================  ===========================

The select tree and its load logic take 183.6 ps less: repair on the grade's
layout built a shallower tree in SLVT cells, where release 1.2's had RVT
and LVT buffers in series. The port reference and the capture clock moved
by 12 and 15 ps. The 161 output registers and their select therefore keep
the tree's clock; no later branch was built. Flat at FF eq_data keeps
+338.6 ps of setup and +50.8 ps of hold, eq_ready +18.5 ps of hold.

4 tx_in and the early branches (R38)
====================================

Release 1.1's early branches put the pass-through's gates and valid
registers, and the SRAMs' clock pins, one tree level up. On the grade's
tree the pass-through's registers stand 37.1 ps ahead of the port
registers' mean at SS and 22.9 ps at FF (sign-off's port-skew items), where
release 1.1's stood 38.6 and 32.2 ps ahead. Before hold repair (the tree
stage), func at FF, 234 stage-1 endpoints were under the 10 ps margin, the
worst at -12.9 ps. ``make fast-hold-groups`` counts the cells of hold
repair by the group that they feed::

    stage  group                  1.1  grade
    clock  pass_through_first       0    222
    clock  realigner_capture      106    159
    clock  all                    189    513
    final  pass_through_first       8    469
    final  realigner_capture      106    480
    final  sram_write               8    124
    final  partition_input         80     50
    final  all                    271  1,237

The plan asks for each early group's offset as a sized branch inside its
window. Three settings were tried on the pass-through group, whose window
is the sign-off's 50 ps port-register clock check:

================  ======================  ==========  =========  ===========  =========  ========
Setting           Offset at SS            Hold cells  Stage 1    Setup        Clock      Verdict
================  ======================  ==========  =========  ===========  =========  ========
One level up      37.1 ps (sign-off)      1,237       469        +71.0 ps     40.1 ps    kept
(release 1.1's)                                                  (tx_in)      slew, TT
Two levels up,    60.5 to 71.3 ps by the  --          --         --           --         over the
one buffer        flow's own reading,                                                    bound
                  12 sizes
Two levels up,    42.8 ps flow, 26.0 ps   414         51         +29.3 ps     88.7 ps    slew
two BUFx4 (LVT)   sign-off                                                    (over 60)  fails
================  ======================  ==========  =========  ===========  =========  ========

Behind one branch buffer the offset does not depend on the buffer's size
within the bound, because the branch's wire and the two levels set it;
behind two it does, and the flow chose BUFx4 for 42.8 ps by its own
reading (mean of all core_clk registers). That layout cut hold repair to
414 cells and stage 1 to 51, but sign-off, which reads the offset against
the port registers' mean, saw 26.0 ps, and the BUFx4 pair drove the
pass-through's clock gates at 88.7 ps of slew at TT, against 60 ps; setup
repair on global routes added 1,750 cells. The grade keeps release 1.1's
whole level. R38 stays open: a branch sized against the port registers'
mean and held to the slew limit was not tried. Its reach is small: the
kept setting already stands 37.1 ps ahead at SS, so the 50 ps check leaves
at most 12.9 ps more there, about 8 ps at FF, against the 22.9 ps that
stage 1's worst endpoint lacks of the 10 ps margin before repair. Flat, tx_in keeps +53.0 ps of setup
at SS and +23.4 ps of hold at FF.

Hold at FF is repaired with RVT buffers: 824 BUFx2 and 402 BUFx4 of the
top's 1,237 hold cells are RVT; 11 BUFx2 in SLVT were sized by the setup
repair after them.

5 Sign-off
==========

``signoff run signoff/dawlish_top_fast.toml --record``, excerpt::

    PASS  slack        39 of 39 items passed, 103 s
    PASS  clocks       13 of 13 items passed, 278 s
      port_skew/func/SS/core_clk 0.037146 ns (at most 0.05), u_pass_through.stage_valid$_DFF_P_/CLK at 0.3001, mean 0.3372
      slew/func/TT 40.063 ps (at most 60)
    PASS  gatesim      24 of 24 items passed, 328 s
    PASS  power        8 of 8 items passed, 374 s
    PASS  ir           2 of 2 items passed, 561 s
      drop/VDD 1.277 % (at most 2.25), 8.94 mV at u_sram7.u_macro
    PASS  drc          3 of 3 items passed, 862 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 45417 (at most 40000) [open: the 1 GHz top keeps release 1.1's die, ...]
    figures: bench_samples_per_cycle=8 synth_cells=5603 die_area_um2=45417 core_area_um2=44455
        cell_area_um2=1520.5 wire_length_um=2.7974e+05 power_mw=106.38 period_ns=1
        setup_slack_ns=0.07096 hold_slack_ns=0.004111 timed_endpoints=9774 exceptions=16
    SIGNOFF OPEN dawlish_top_fast (not signed off): 28 passed; open: goals; not applicable:
        frozen, antenna, rebuilt, faults, record

Worst slack by mode and corner beside release 1.2's ECO top (run 23), in
ps:

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Setup, 1.3      Setup, 1.2      Hold, 1.3       Hold, 1.2
=====  ======  ==============  ==============  ==============  ==============
func   SS      +71.0           +51.4           +37.8           +33.5
func   TT      +172.3          +198.7          +22.2           +22.6
func   FF      +228.3          +271.3          +12.8           +11.0
shift  SS      +660.0          +907.8          +25.0           +24.9
shift  TT      +747.0          +996.0          +14.7           +17.3
shift  FF      +794.5          +1,044.9        +4.1            +10.4
=====  ======  ==============  ==============  ==============  ==============

The worst setup path is tx_in_valid to the pass-through's stage gate; the
worst hold path is in shift at FF, from adc2_data[9] to u_channel2's pin
(+4.1 ps, on the partition's view; flat, the same mode and corner keeps
+7.6 ps). Power at TT on the workload is 106.38 mW against 91.09 mW, with
the SRAMs at 2.35 mW each against 2.0; leakage at TT is 1.0448 mW against
1.0354 mW, nearly all of it the SRAMs' views. Static drop is 1.277 % on
VDD and 1.161 % on VSS against 1.095 % and 0.997 %, with 2.25 % allowed.
