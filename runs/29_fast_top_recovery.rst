.. ===========================================================================
.. 29_fast_top_recovery.rst : the 1 GHz top's hold repair and Vt, attempts
.. ===========================================================================

================================================================
Run 29: the 1 GHz top's hold repair and threshold voltage, tries
================================================================

1 Run
=====

Each try ran the 1 GHz top's stage scripts (clock, route, route ECO,
final) in a scratch folder of its own, from release 1.3's floorplan and
placement (run 27's, which the tries do not change), with 4 threads,
release 1.3's 1 GHz partition views and the grade's setup of the working
tree, read through a setup overlay that sourced it and set the try's
settings last. Three tries at most ran side by side. The chosen one, try 5,
is what commit eed7025's setup gives; run 30 made it again from a clean
checkout. Sign-off's slack and clocks groups (``signoff run ... --only
slack,clocks``, a configuration copy naming the try's DEF) and the flat
sessions of ``scripts/flat_timing.tcl`` (the try's netlist and extraction
with release 1.3's partition hand-off) judged the tries that routed. Cell
counts leave out taps, fill and decaps; "hold cells" are those that hold
repair or the routed ECO named.

Release 1.3's figures (run 27): 1,237 hold cells, 1,520.5 um2, 557 SLVT
cells; sign-off hold at FF +12.8 ps func, +4.1 ps shift; port-register
offset 37.1, 27.7 and 22.9 ps at SS, TT and FF.

Flat timing judged tries 3 (B2), 4 (V1) and 5; tries 1 and 2 were stopped
or replaced before it, and B1, V2 and F were set aside on sign-off's clock
slew or their own figures first. Of run 26's one-buffer sizes two were
routed, BUFx2 and BUFx4 RVT; BUFx4 came to 47.0 ps at SS against the 50 ps
check, 7.6 ps under its placement reading of 54.6 ps, and run 26 read every
larger size at 60.5 ps or more on the placement's wires, so none was
routed.

2 Tries
=======

Try 1: hold on extracted wires only, LVT offered before SLVT. Settings:
no hold repair behind the tree, setup repair without hold checks, a first
setup pass without SLVT cells, hold after the last sizing, fast Vt returned
on the extracted wires, margin 6 ps. The first pass without SLVT buffered
its way to its aim: at the clock stage 1,354 buffers (7,190 cells resized)
for +62.2 ps; on global routes 2,436 buffers, 1,395.3 to 1,650.3 um2, and
the repaired global routes read -43.0 ps. Stopped before detailed
routing; LVT first is not kept.

Try 2: as try 1 without the LVT pass, three branches side by side: release
1.1's whole level (A), and two levels up behind one branch buffer, BUFx2
RVT (B1) and BUFx4 RVT (B2). The constraints were read again after the
hidden-hold setup repair on the stage's own wires, which moved the port
reference: A's setup repair on global routes added 2,149 cells and its
repaired routes read -64.0 ps; it was stopped. The Vt return ran inside the route edit,
whose lock keeps the repair from changing cells, and changed none. B1 and
B2 routed (B2: 1,466.5 um2, flow hold +6.5 ps). Not kept.

Try 3: the constraints read again on the placement's wires, as behind the
tree, and the Vt return before the route edit's lock::

    try  branch            hold cells  area um2   SLVT  sign-off slack  clocks
    B1   BUFx2 RVT, 2 up   190         1,410.7    230   pass            slew 77.8 ps at TT: fail
    B2   BUFx4 RVT, 2 up   192         1,464.3    307   pass            pass

B2 at sign-off: setup func SS +13.0 ps, hold func FF +6.9 ps, shift FF
+7.4 ps; port-register offset 46.6, 44.7 and 43.2 ps at SS, TT and FF;
clock slew 50.1 ps at TT. Flat (B2 with four 1 GHz partitions): setup func
SS +8.9 ps, hold func FF +7.8 ps, shift FF +7.9 ps; tx_in setup +59.0 ps,
eq_ready +102.5 ps at SS; eq_data hold +70.6 ps at FF; core_clk 301.4 to
374.8 ps. In the route stage the Vt return took SLVT cells from 704 to 307
(B2) and hold repair added 182 and 2 cells. A with one level (try 3's
settings) again added 2,149 cells on global routes, whose repaired routes
read -134.7 ps, and was stopped.

Try 4: what the setup repair needs, on B1's branch and margin 6 ps::

    try  setup repair                   hold cells  area um2   SLVT  notes
    V1   mends hold (as release 1.3)    172         1,428.0    242   slew 77.4 ps (B1's branch)
    V2   hidden hold, no buffering      248         1,421.0    177   route ECO repaired 93 ends
    F    mends hold, B2's branch, 0 ps  112         1,598.0    891   Vt return taken back

V1 at sign-off: setup func SS +31.3 ps, hold func FF +6.2 ps, shift FF
+7.0 ps, port-register offset 43.0 ps at SS, clock slew 77.4 ps at TT
(fail). Flat, V1 missed setup at SS by 8.8 ps on 3 core_clk endpoints
(tx_in +58.5 ps, eq_ready +96.1 ps), where the top alone read +31.3 ps:
the top's own slack overstates paths that cross into the partitions as
well as the port paths.

In F the Vt return ended 0.5 ps under its 10 ps setup margin (9.494 ps)
and the repair took the whole return back, as its log says, so
no cell returned, and setup repair on global routes had added 1,800 cells.
Not kept. From V1 the margin was derived (section 3).

Try 5 (kept): B2's settings with the derived margin of 0 ps, in the route
stage and the routed ECO::

    hold repair on extracted wires: 90 cells
    hold repair on extracted wires: 0 cells
    route_eco round 1: 11 endpoints under 0 ps of hold
    route_eco round 2: 1 endpoints under 0 ps of hold
    final    setup WNS     11.8 ps  TNS        0.0 ps  (slow)
    final    hold  WNS      0.1 ps  TNS        0.0 ps  (fast)
    final    cells 10332  area 1456.5 um2 (taps, fill and blocks aside)

102 hold cells, 1,456.5 um2, 307 SLVT cells. Sign-off: slack 39 of 39
items and clocks 13 of 13 pass; setup func SS +13.0 ps, hold func FF
+0.2 ps, shift FF +1.5 ps; port-register offset 47.0, 45.0 and 43.3 ps at
SS, TT and FF; clock slew 50.1 ps. Flat: setup func SS +9.1 ps, hold func FF
+0.9 ps, shift FF +7.8 ps; tx_in +59.4 ps and eq_ready +102.7 ps of setup
at SS; eq_data hold +69.4 ps and tx_in hold +13.9 ps at FF.

3 The margin
============

From V1 (margin 6 ps), ``scripts/hold_margin.py`` on the route stage's
layout read as the flow reads it (both corners, the flow's constraints)
and the final layout read as sign-off does (one corner, each mode at FF)::

    repaired endpoints 151; loss from repair to the final layout: largest 0.0 ps,
        median -2.6 ps, least -4.1 ps
    least final slack of a repaired endpoint: 8.8 ps
    margin: 0 ps

No endpoint under 20 ps, repaired or not, read less at the end. With hold
repaired after the last sizing nothing is taken back between the repair
and sign-off, so the margin is 0 ps. On try 5 the same derivation gives
largest loss 0.0 ps again (81 repaired endpoints, median gain 3.8 ps,
least final slack 3.1 ps).

4 Hold cells by group, try 5
============================

``scripts/hold_report.py`` on try 5::

    stage         group                   cells
    route         other                      40
    route         realigner_capture          37
    route         partition_input             8
    route         pass_through_first          4
    route         scan_hop                    1
    route_eco     other                       8
    route_eco     partition_input             4

"other" is the ring node's frame registers, which capture ring_in with a
minimum input delay of 0. Cells made faster by setup repair on the
repaired endpoints' shortest paths: 3 (release 1.3: 109).
