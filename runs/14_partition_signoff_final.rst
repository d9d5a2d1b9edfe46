.. ===========================================================================
.. 14_partition_signoff_final.rst : the partition's sign-off on its last layout
.. ===========================================================================

====================================================
Run 14: the partition's sign-off on its last layout
====================================================

Reading the route stage's extraction back for each corner (commit 67b5574)
changed the partition's repair on extracted wires, which now sees hold at FF
on extracted wires, so the partition was routed and signed off again. The
whole run was made with ``--record`` on commit faed362, in 9 min 50 s on 12
cores, into ``build/signoff/dawlish_channel``, where the top's levels check
finds it::

    PASS  mutants      2 of 2 items passed, 582 s
    PASS  ir           2 of 2 items passed, 587 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS dawlish_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=3989.2 ... power_mw=7.329 ... setup_slack_ns=0.055507 hold_slack_ns=0.012882

The figures are given in the following table, beside those of run 09.

=================================  ===============  ===============
Figure                             Run 09           Run 14
=================================  ===============  ===============
Placed cells                       20,496           20,830
Cell area                          3,965 um2        3,989 um2
Setup slack, SS                    +55.5 ps         +55.5 ps
Hold slack, FF                     +9.4 ps          +12.9 ps
Static drop (limit 0.75 %)         0.19 %           0.19 %
Power, sustained workload          7.31 mW          7.33 mW
Lines and branches covered         99.2 and 98.8 %  99.2 and 98.8 %
Mutants caught, all and control    27/30, 19/20     27/30, 19/20
=================================  ===============  ===============

The survivors are those of run 09 (3, 4, 29 and 96), all four equivalent by
the reasons given there, 4 and 96 under the interface specification's rule
that rx_data and rx_block_start mean nothing while rx_valid is low.
