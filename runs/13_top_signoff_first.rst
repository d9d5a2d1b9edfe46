.. ===========================================================================
.. 13_top_signoff_first.rst : the top's first sign-off on the upright layout
.. ===========================================================================

===================================================
Run 13: the top's first sign-off on the new layout
===================================================

The whole sign-off run of the top was made on the layout of run 12 (commit
f0c66d2, with the feed points of the chip's grid) in 19 min 23 s on 8
cores::

    OPEN  electrical   11 of 13 items passed, 203 s
            fail slew/func/SS: 11 pins over; worst u_top_registers.u_status_snapshot._213_/D 0.3489 ns (at most 0.32)
    FAIL  clocks       13 of 14 items passed, 313 s
            fail pending/slew/*: nothing fails under the pending row dawlish_top:clocks:slew/*: remove the row
    FAIL  ir           2 of 3 items passed, 544 s
            fail pending/drop/*: nothing fails under the pending row dawlish_top:ir:drop/*: remove the row
    FAIL  levels       0 of 1 items passed, 0 s
            fail dawlish_channel: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 45417 (at most 40000)
    SIGNOFF FAIL dawlish_top (not signed off): 24 passed; failed: ir, clocks, levels, goals; open: electrical

Three of the first run's misses closed. The clock slew at TT is 49.4 ps on
every register clock pin (127.7 ps in run 08), since the tree now reaches the
realigner's registers through leaves of its own instead of one shared with
the SRAMs. The static drop is 1.11 % (7.8 mV, limit 2.25 %) at 62.8 mW, fed at
the crossings of the chip's M8 straps; the partitions drew 7.31 mW each and
the SRAMs 3.05 mW each in this workload. Setup is +16.1 ps at SS and hold
+10.5 ps at FF, and skew 43.5 ps.

Eleven pins missed the 320 ps slew limit at SS, on nets of scan flops
(SDFHx1) in node 0 and the status snapshot that drive about 20 um of routed
wire: electrical repair at placement saw them just under the limit, and the
top does no electrical repair on its routes. The levels check found no run
of the partition under ``build/signoff``, since run 09 had written elsewhere,
and the die-area goal is the miss of runs 10 to 12.

The mutants check caught 30 of 30 drawn over all modules and 18 of 20 in
control logic. The two survivors change no port within the bench's reach:

* 95, ``!(&status_dropped_blocks)`` stuck at 1 in the realigner, lets the
  16-bit count of dropped blocks wrap instead of saturating. It shows only
  after 65,536 drops, and at most one block is dropped in 256 pairs, so it
  needs at least 16.8 million cycles, about 13 minutes of simulation against
  the 40 s that the bench may take.
* 103, bit 0 of ``ring_count + 1`` stuck at 1 in partition 3's reset
  handshake, raises the ring side's alive flag one ring cycle early. Node 0
  lets no frame reach node 4 before ring edge 15, while the flag rises at
  edge 5 instead of 6, so every frame is served the same way; the core's
  pending settings load about 7 core cycles earlier, a latency that the
  specification leaves open.

Both stay listed as bench weaknesses. The fixes for the slew pins (run 15)
and the stale rows of ``signoff/pending`` followed.
