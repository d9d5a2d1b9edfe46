.. ===========================================================================
.. 02_first_placement.rst : both levels placed on the designed floorplan
.. ===========================================================================

=========================================
Run 02: first placement of both levels
=========================================

Both levels were floorplanned, scan-stitched and placed through global and
detailed placement with ``make place`` (commit 817dbd8, CORDIC_STAGES = 12),
and the partition again at CORDIC_STAGES = 14 from the scripts of the next
commits. Timing is at the SS corner with ideal clocks, 5 % derates, the
specification's uncertainty, scan flops and clock gates in.

The partition's outline follows from its synthesized area at 58 %: 3,175.6
um2 of cells need 5,476.6 um2 of core, 333 rows of 60.912 um, so the die is
63.072 x 92.07 um, lower than the plan's 106 um because synthesis came in
smaller. Its width lets four partitions and three 10.368 um channels fill the
top's 292 um. The top is 292.032 x 144.72 um with the SRAMs upright above the
partitions and a 6.48 um east-west corridor held by placement blockage (486
nets, of which 288 ride M6 over the SRAM rows).

The results are given in the following table.

=====================  =============  =============  ========  ========
Figure                 Partition, 12  Partition, 14  Top, 12   Top, 14
=====================  =============  =============  ========  ========
placed cells           19,020         19,600         11,161    13,664
cell area (um2)        3,748          3,747          1,432     1,665
utilization at start   58.0 %         58.0 %         26.3 %    26.3 %
core_clk WNS (ps)      +19.7          +10.6          +53.9     -3.8
core_clk TNS (ps)      0              0              0         -3.8
fclk WNS (ps)          +305.1         +299.8         +300.0    +316.0
ring_clk WNS (ps)      +2750          +2754          +3532     +3654
scan_clk WNS (ps)      +3237          +3174          +4826     +4745
=====================  =============  =============  ========  ========

Both levels are within 5 % of the period (59 ps) at placement. The worst
partition path runs from the acquisition's peak phase into one iteration of
the vectoring CORDIC (a 26-level chain of AO and OA gates), then the second
stage of a rotator. The worst top path runs from an SRAM read enable across
the strip into a channel's read pointer, about 150 ps of repeated wire.

The floorplan check passed every item on the partition: utilization 58.0 % at
the floorplan and 68.9 % placed, 0 of 194 signal pins off their edge, supply
pins on M6, four chains on one clock each with 6,696 of 6,696 scan flops and
the six reset-synchronizer flops left off, no shape above M6.

*Miss.* The top starts at 26.3 % against the requirements' 52 %. Its
utilization terms are core 41,324.2 um2, less partitions 23,228.2, channels
3,460.4, corridor 1,878.4 and keep-outs 1,044.2, which leaves 11,713.1 um2 of
placeable area for 2,247.2 um2 of SRAM and 835.9 um2 of cells. The top's own
logic synthesizes to 5,539 cells against 12,000 planned, and the upright SRAMs
fix the strip's height, so no floorplan of the planned outline reaches 52 %.
The item stands in ``signoff/pending``.
