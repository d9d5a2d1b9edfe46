.. ===========================================================================
.. 15_top_signoff_final.rst : the top's sign-off on its last layout
.. ===========================================================================

==============================================
Run 15: the top's sign-off on its last layout
==============================================

After run 13 the top's placement left electrical repair a fifth of the slew
limit, and the route stage sizes up the driver of every net over the limit on
extracted wires, read back for each corner (commit 67b5574). The rows of
``signoff/pending`` that no longer failed were taken out. The whole run was
made with ``--record`` on commit faed362, right after the partition's run
14, in 13 min 23 s on 12 cores::

    PASS  electrical   13 of 13 items passed, 75 s
    PASS  slack        39 of 39 items passed, 75 s
    PASS  clocks       13 of 13 items passed, 208 s
    PASS  ir           2 of 2 items passed, 439 s
    PASS  drc          3 of 3 items passed, 771 s
    PASS  mutants      2 of 2 items passed, 799 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 45417 (at most 40000) [open: ...]
    SIGNOFF OPEN dawlish_top (not signed off): 28 passed; open: goals

The top misses only its die-area goal, for the reason of runs 10 to 12. The
figures are given in the following table, beside those of runs 08 and 13.

==============================  ============  ============  ============
Figure                          Run 08        Run 13        Run 15
==============================  ============  ============  ============
Placed cells                    16,895        14,380        12,582
Cell area                       2,073 um2     1,787 um2     1,691 um2
Setup slack, SS                 +14.7 ps      +16.1 ps      +23.5 ps
Hold slack, FF                  +9.0 ps       +10.5 ps      +11.9 ps
Pins over the slew limit        1             11            0
Clock slew at TT, worst         127.7 ps      49.4 ps       46.7 ps
Static drop (limit 2.25 %)      3.82 %        1.11 %        1.13 %
Power, sustained workload       93.0 mW       62.8 mW       91.5 mW
Mutants caught, all, control    28/30, 18/20  30/30, 18/20  30/30, 18/20
==============================  ============  ============  ============

The final placement added 2,577 cells (206.4 um2) to the synthesized
netlist, by cause (``make placement-causes LEVEL=dawlish_top``): 949 port
buffers (82.6 um2), 1,398 for slew and load (102.9 um2), 93 for wires over
80 um (6.9 um2) and 137 in the scan enable's tree (14.0 um2).

The static drop is 7.9 mV at 91.5 mW, of which 83.0 mW are the macros':
7.33 mW for each partition, its own run's power (run 14), and 6.71 mW for
each SRAM. In run 13, whose levels check found no partition run, the SRAMs
came to 3.05 mW each. The two surviving mutants are those of run 13.
