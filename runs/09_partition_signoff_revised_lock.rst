.. ===========================================================================
.. 09_partition_signoff_revised_lock.rst : partition sign-off on the new lock
.. ===========================================================================

=================================================
Run 09: the partition on the revised locked limits
=================================================

The locked limits were revised: the cell limits became ceilings at twice the
sizes measured at RTL freeze (37,000 and 11,200), the static drop is split
0.75 % to the partition and 2.25 % to the top, and each level has a
die_area_um2 goal (6,000 um2 and 40,000 um2). The partition's layout was
rebuilt with the routing step that now repairs timing on extracted wires with
OpenROAD's own commands (commit 71fd8b9), and the whole sign-off run was
repeated with ``--record`` on commit 7781045 (18 min 32 s on 6 cores)::

    PASS  ir           2 of 2 items passed, 839 s
    PASS  mutants      2 of 2 items passed, 1105 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS dawlish_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: bench_samples_per_cycle=8 synth_cells=18524 die_area_um2=5977.3 ... power_mw=7.3057 setup_slack_ns=0.055485 hold_slack_ns=0.009446

The table below sets the figures beside those of run 07.

=================================  =============  =============
Figure                             Run 07         Run 09
=================================  =============  =============
Placed cells                       20,802         20,496
Setup slack, SS                    +55.5 ps       +55.5 ps
Hold slack, FF                     +12.9 ps       +9.4 ps
Static drop (limit 0.75 %)         0.19 %         0.19 %
Power, sustained workload          7.33 mW        7.31 mW
Die area (goal 6,000 um2)          5,977 um2      5,977 um2
Mutants caught, all and control    27/30, 19/20   27/30, 19/20
=================================  =============  =============

The same four mutants survive. Two are equivalent: with the constant 6
instead of 7 in ``pending_update > 6'sd7`` the value 7 takes the saturating
branch, which also gives 7 (number 3), and the reset value of
``pair_position`` is read only together with a tracked flag, while the entry
pair always loads position 0 (number 29). The other two (numbers 4 and 96)
change rx_data or rx_block_start only in cycles with rx_valid low. A probe of
every cycle of the four partitions' rx ports over the twelve runs found
136,023 cycles in which the true design changes rx_data with rx_valid low, so
no hold rule on those ports holds, and the interface specification (section
1) now says that rx_data and rx_block_start mean nothing while rx_valid is
low, which makes both equivalent. The run was made before that sentence and
before the bench changes of commit 99f80dc, which left the partition's count
unchanged when run alone.
