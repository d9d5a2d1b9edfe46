.. ===========================================================================
.. 12_top_upright_layout.rst : the top's layout with upright SRAMs (attempt 3)
.. ===========================================================================

==========================================================
Run 12: the top's layout with upright SRAMs (attempt 3)
==========================================================

With turned SRAMs out of reach (runs 10 and 11), the third attempt keeps the
strip of run 08, upright SRAMs in pairs facing their realigner columns, and
takes over what the turned attempts showed (commit 41908d3). The outline is
unchanged at 292.032 x 155.52 um; the corridor is now rounded to a row, 14.85
um for 486 nets. The floorplan check gives::

    FAIL utilization.start      26.3 % at the floorplan, specification 52 %
    PASS utilization.placed     30.4 % after placement, at most 80 %
    PASS corridor.height        14.85 um across the core, 14.75 um needed by 486 nets with 183 over the strip and 0.00 um for pins

Upright SRAMs are 33.6 um high, so the strip cannot be lower than 33.6 um
plus its halos, and its utilization cannot pass about 29 %.

*Placement.* The table below gives the cells that placement added to the
synthesized netlist, by cause, from ``scripts/placement_causes.tcl`` on the
placed database of run 08 and of this run. Taps and tie cells (one for each
tied pin in both runs) are left out.

=======================  ==============  ==============
Cause                    Run 08          Run 12
=======================  ==============  ==============
Timing-driven placement  3,965 (342.1)   none
Port buffers             859 (65.7)      949 (82.6)
Slew and load            69 (5.9)        1,835 (136.8)
Long wires (80 um)       85 (7.0)        104 (8.0)
Fanout (scan enable)     142 (14.3)      138 (14.0)
All added                5,120 (435.0)   3,026 (241.4)
=======================  ==============  ==============

Cells are given with their area in um2. Timing-driven placement buffered
nets for slew, load and clock limits that electrical repair meets anyway;
placement is now driven by wire length alone, and electrical repair buffers
every wire over 80 um, which also took the slew limit at every pin. Every
added cell has one of the causes above (the script fails on a cell of none).

*Clock tree.* The SRAMs now stay on the register tree, and the tree takes the
partitions' insertion from their views (max_clock_tree_path). On the same
placement (run 10's), the repair behind the tree added 2,552 cells with the
SRAMs hung on the nearest leaves after the tree, whose wires made those
leaves 20 to 70 ps late, and 1,255 cells with the SRAMs on the tree. In the
final layout core_clk reaches the partitions' pins at 133.0 to 134.8 ps, the
top's registers at 358.9 to 404.4 ps and the SRAMs' clock pins at 361.8 to
373.5 ps, at SS; the partitions' own tree adds 235.0 to 247.2 ps.

*Repair.* Global routes read the top's core_clk 20 to 90 ps later than the
tree and the extracted wires, so repair on them was first left out. Repair on
the extracted routes alone then had to put its buffers where the locked rows
left room, up to 30 um off the path, and the final setup slack fell to -97.0
ps (tx_in_data to the pass-through's first stage). With repair on global
routes as well the layout closed.

The final figures are given in the following table, beside those of run 08.

=============================  =============  =============
Figure                         Run 08         Run 12
=============================  =============  =============
Cells (taps and fill aside)    16,895         14,380
Cell area                      2,073 um2      1,788 um2
Setup slack, SS (flow)         +6.8 ps        +25.2 ps
Hold slack, FF (flow)          +10.4 ps       +9.0 ps
Router markers                 0              0
=============================  =============  =============

The hold repair at the tree still added 1,451 buffers: 824 in front of the
realigner's registers, 650 in front of the pass-through's (tx_in_data has no
minimum input delay), 312 at the SRAMs' inputs. These three counts add up
to 1,786, not 1,451, so a buffer in front of more than one kind of register
was counted more than once or one count is wrong. The run's database is no
longer kept, so which cannot be told. The realigner's registers
capture from partition registers that see core_clk about 10 to 30 ps before
the top's latest registers. Routing needed one tear-up of the nets at its
last three markers, beside an SRAM pin edge. The picture is
``doc/img/dawlish_top.png``.
