.. ===========================================================================
.. 17_top_partition_clock_pins.rst : the partitions' clock pins and sign-off
.. ===========================================================================

=================================================================
Run 17: the partitions' clock pins brought to the top's registers
=================================================================

Flat timing on the layout of run 15 missed two port paths (run 16), and at
SS it placed the partitions' registers at 342.4 to 355.4 ps and the top's at
350.5 to 380.5 ps. A partition's view gives the tree the insertion of its
latest clock edge (max_clock_tree_path up to 303 ps at SS for a falling
edge), about 20 ps over that of its registers' rising edge, so the tree
clocked the top's registers that much later. One tree buffer (BUFx12) now
stands in front of each partition's core_clk pin (commit d651a42).

The flow's own figures moved as in the following table.

=====================================  ==============  ==============
Figure (flow)                          Run 15 layout   Run 17 layout
=====================================  ==============  ==============
Partitions' clock pins, SS             108.4-111.2 ps  133.8-138.4 ps
Top's registers, SS                    339.7-371.3 ps  339.6-369.8 ps
Repair behind the tree                 +1,377 cells    +1,347 cells
Setup slack, SS                        +21.5 ps        +64.8 ps
Hold slack, FF                         +11.9 ps        +13.0 ps
Cells                                  12,582          12,688
=====================================  ==============  ==============

The repair behind the tree added about as many cells as before, so the
realigner's hold padding did not fall with the partitions' later clock. The
whole sign-off run of the top was repeated with
``--record`` on commit 68f4a92 (14 min 34 s on 12 cores), against the
partition's run 14 on an unchanged partition::

    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed, 544 s
    PASS  mutants      2 of 2 items passed, 811 s
    PASS  drc          3 of 3 items passed, 869 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 45417 (at most 40000) [open: ...]
    SIGNOFF OPEN dawlish_top (not signed off): 28 passed; open: goals
    figures: ... cell_area_um2=1703.8 ... power_mw=91.543 ... setup_slack_ns=0.073454 hold_slack_ns=0.012897

Setup is +73.5 ps at SS and hold +12.9 ps at FF, the static drop 1.10 %
(7.7 mV, limit 2.25 %) at 91.5 mW, the worst register clock slew at TT 54.7
ps (limit 60 ps), and the mutants check caught 30 of 30 and 18 of 20, with
the survivors of run 13. The die-area goal stays the one open item.
