.. ===========================================================================
.. 21_release_1_1.rst : the release 1.1 run of both levels
.. ===========================================================================

=====================================
Run 21: release 1.1, both levels
=====================================

1 Run
=====

Commit 15c1b86 was cloned into an empty folder, with an empty build folder,
and judged by one command (31 min on 15 cores, exit 0)::

    make signoff SIGNOFF_ARGS=--record

Before it, the sign-off command's slack, clocks and electrical checks alone
had passed on the working build's top (setup +51.5 ps, hold +10.3 ps). The
run rebuilt both levels from the RTL, ran the sign-off command on the
partition and then on the top, built the hand-off and ran every own check.
The partition's final DEF equals that of release 1.0 (run 19), and the top's
equals that of run 20's working build. ``runs/signoff.csv`` is the record
that the run wrote.

2 Verdicts
==========

The sign-off command's summary lines were these::

    SIGNOFF PASS dawlish_channel: 26 passed; not applicable: lock, frozen,
        macros, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=3989.2 ... power_mw=7.329 period_ns=1.176
        setup_slack_ns=0.055507 hold_slack_ns=0.012882

    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN dawlish_top (not signed off): 27 passed; open: goals;
        not applicable: lock, frozen, antenna, rebuilt, faults, record
    figures: ... die_area_um2=45417 ... cell_area_um2=1555.8 ...
        power_mw=91.084 period_ns=1.176 setup_slack_ns=0.051501
        hold_slack_ns=0.010256

The top's one open item is the die-area goal (45,417 against 40,000 um2),
which stands in ``signoff/pending``. ``signoff run --release`` was not run.

The worst slack of each mode and corner is given in the following table
(ps). No endpoint failed, so every TNS is 0.

=====  ======  ==============  =============  ==============  =============
Mode   Corner  Partition       Partition      Top setup       Top hold
               setup           hold
=====  ======  ==============  =============  ==============  =============
func   SS      +55.5           +37.2          +51.5           +33.2
func   TT      +328.1          +23.0          +198.9          +22.5
func   FF      +344.5          +12.9          +271.4          +10.8
shift  SS      +1,089.8        +37.2          +907.8          +24.7
shift  TT      +1,118.5        +23.0          +996.1          +17.1
shift  FF      +1,134.2        +12.9          +1,044.9        +10.3
=====  ======  ==============  =============  ==============  =============

The top's worst setup path runs from eq_ready to the output buffer, and its
worst hold paths from a realigner capture register to an SRAM's write data
(func, FF) and from adc0_data[6] to u_channel0 (shift, FF).

The top's clocks check (port registers within 5 % of the period of the mean
arrival) read 38.6 ps at SS, at u_pass_through.stage_data[235], against 58.8
ps; release 1.0 read 14.3 ps. The early pass-through stands further from the
mean. The clock slew at the registers at TT was 44.8 ps (54.7 ps in release
1.0), and the static drop 1.10 % on VDD and 1.00 % on VSS.

3 Own checks
============

Flat timing on the hand-off netlists and SPEF of both levels::

    PASS setup.func.SS.core_clk    WNS   26.0 ps    0 of 54779 endpoints failing
    PASS hold.func.SS.core_clk     WNS   37.2 ps    0 of 54751 endpoints failing
    PASS clock.SS.insertion        378.5 ps, at most 595 ps
    PASS clock.SS.skew             81.6 ps, at most 100 ps
         earliest u_sram2.u_macro/wclk, latest u_channel0/.../on_time_q[16]/CLK
    PASS setup.func.FF.core_clk    WNS  267.7 ps
    PASS hold.func.FF.core_clk     WNS   10.9 ps
    PASS hold.shift.SS.scan_clk    WNS   37.2 ps    0 of 59344 endpoints failing
    PASS hold.shift.FF.scan_clk    WNS   10.9 ps    0 of 59344 endpoints failing

The core_clk latency at SS was 296.9 to 368.2 ps at the top's registers and
SRAMs and 360.3 to 378.5 ps at the partitions' registers; the scan_clk
latency at SS was 358.8 to 429.9 ps at the top's and 398.5 to 466.5 ps at
the partitions'.

The forwarded clocks: 101.7 ps from each fclkN pin to its latest capture
flop (at most 150 ps), and a data-minus-clock spread of 22.4, 14.8, 15.9 and
41.9 ps on lanes 0 to 3 (at most 60 ps). The spread fell on lanes 0 to 2
from about 42 ps: the 80 hold cells before partition inputs (run 20) lie on
the adc data and valid paths of lanes 0 to 2 (46, 17 and 17 of them),
and none on lane 3's.

The other own checks::

    PASS scan.dawlish_top scan shift, 18 chains, 3287 cycles
    PASS xprop.dawlish_top.final.seed2 four-state reset run of dawlish_top, 19 control outputs
    PASS slvt.dawlish_channel      0.0 % SLVT (0 of 20830 cells), at most 32 %
    PASS slvt.dawlish_top          0.0 % SLVT (0 of 11454 cells), at most 32 %
    PASS ir.total                  1.282 % of the supply, at most 3.0 %
    PASS manifest: 19 of 19 views, 0 failures
    FAIL macros.orientation        8 macros, 2 faults      (the fault copy, as intended)

The top's core_clk chain has 1,676 flops, as before, and now ends on
u_pass_through.out_data[252]; the pass-through's registers close it.

4 Port reference
================

The register nearest the mean arrival, from which the top's port budgets
count, was u_output_buffer.eq_data[146]/CLK in release 1.0 and is
u_block_realigner.channel[0].overflow_count[7]/CLK now (the hand-off's
resolved func SDC, SS). The mean core_clk arrival at the top's registers
at SS, as the clocks check reads it, fell from 363.5 to 348.8 ps with the
early pass-through.

5 Against release 1.0
=====================

The figures that moved are given in the following table (release 1.0 from
run 19).

====================================  ===========  ===========
Figure                                Release 1.0  Release 1.1
====================================  ===========  ===========
Top hold-repair cells                 2,360        271
Top cells (flow, final)               12,689       11,454
Top cell area, um2                    1,703.9      1,555.8
Top power, mW                         91.54        91.08
Top's own logic power, mW             8.58         8.12
Top setup, SS, ps                     +73.5        +51.5
Top hold, FF, ps                      +12.9        +10.3
Flat setup, SS, ps                    +54.9        +26.0
Flat hold, FF, func and shift, ps     +12.9, +4.1  +10.9, +10.9
Flat core_clk skew, SS, ps            27.5         81.6
Flat core_clk insertion, SS, ps       378.4        378.5
Top clock slew, TT, ps                54.7         44.8
Top static drop (VDD), %              1.10         1.10
====================================  ===========  ===========

The top's picture after the change is ``doc/img/dawlish_top.png``, drawn
from this run's final layout.
