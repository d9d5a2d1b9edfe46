.. ===========================================================================
.. 05_top_signoff.rst : whole sign-off run of the routed top
.. ===========================================================================

====================================
Run 05: sign-off run of the top
====================================

The top was routed against the partition's views of run 04 (commit 7f8a6c4,
20 min 17 s on 4 threads, most of it in repair on routed wires) and judged by
a whole sign-off run (19 min 26 s on 8 cores). The verdict was SIGNOFF FAIL
with 25 checks passed::

    PASS  slack        39 of 39 items passed, 100 s
    PASS  rtl          6 of 6 items passed, 180 s
    PASS  bench        21 of 21 items passed, 254 s
    FAIL  clocks       fail slew/func/TT: 127.74 ps (at most 60),
                       u_block_realigner.channel[2].base[7]$_DFF_P_/CLK; 136 of 1797 pins over
    FAIL  electrical   fail slew/func/SS: 1 pins over; worst max_length6371/A 0.3664 ns
    PASS  lvs          7 of 7 items passed, 326 s
    PASS  macros       11 of 11 items passed, 354 s
    FAIL  ir           fail drop/VDD: 5.5166 % (at most 1.5), 38.6 mV at clkbuf_leaf_34__1523_
    PASS  drc          3 of 3 items passed, 1064 s
    PASS  mutants      2 of 2 items passed, 1162 s
    FAIL  levels       fail dawlish_channel: build/signoff/dawlish_channel/report.json says FAIL
    figures: synth_cells=5591 die_area_um2=45417 cell_area_um2=2073.3
             power_mw=93.027 setup_slack_ns=0.014745 hold_slack_ns=0.008955

The die is 292.032 x 155.52 um. It grew from the plan's 146 um because the
first global route overflowed at the east end of the strip (4,450 tracks
over) once electrical repair had added 21,571 buffers against crosstalk: the
route stage now leaves that repair out, and the east-west corridor is sized
for 35 % of the M6 tracks over the SRAMs instead of 55 %, which makes it 15.12
um tall. The R0 SRAMs sit 0.216 um off the M5 track grid, which took the
router from about 1,400 markers along their pins to 0.

*Static drop.* The drop map showed 25 to 39 mV in the SRAM strip and 10 to
20 mV over the partitions, with the strip 40 um from the nearest of the 21
feed points a net. A fourth row of feed points over the strip (commit e44fca7)
brought the drop to 3.47 % on VDD and 3.39 % on VSS in a run of the power and
ir checks alone. The rest lies in the strip's thin grid (0.544 um M7 straps
over M5 and M6 straps) and stands in ``signoff/pending``, as do the clock
slew at the realigner's registers, the one slew pin and the levels item.

The utilization terms of the floorplan check are core 44,454.8 um2, less
partitions 23,909.3, channels 3,561.8, corridor 4,382.9 and keep-outs
1,044.2, leaving 11,556.5 um2 placeable for 2,247.2 um2 of SRAM and 840.3 um2
of cells: 26.7 % against 52 %.
