.. ===========================================================================
.. runs.rst : table of the runs that decided something
.. ===========================================================================

====
Runs
====

Each row is one run, named by its record in this folder. Timing is at the
SS corner for setup and the FF corner for hold, in ps; area is the cell
area in um2 (taps, fill and macros aside); DRC counts the router's markers.
Rows of dawlish_top_eco are release 1.2's ECO on release 1.1's routed top,
and the row "ECO, flat" times that top flat with the unchanged partitions.
Rows of dawlish_channel_fast and dawlish_top_fast are the 1 GHz grade;
run 29's tries are routed in scratch folders from release 1.3's placement,
and "slack" is sign-off's slack group alone. Row 31 is the testbench of
release 1.5's ECO on its patched RTL, with no layout; rows 33 to 35
of dawlish_top_fast_eco are release 1.5's metal-only ECO on the 1 GHz
top with spare cells. Rows 36 to 39 are release 1.6, every level laid out
again with the mended channel; run 36's 1 GHz rows with a hold margin of
0 ps give the flow's figures. Run 40's rows are attempts at the 1 GHz top's
SLVT target, each laid out to the route ECO stage in a scratch folder
(the record gives their SLVT and hold cells). Run 41 signs every level off again on
the final commit.

====  ====================  ==========  =============  ======  ======  =====  ========  =====  ======
Run   Level                 CORDIC      Stage          WNS     TNS     Hold   Overflow  DRC    Area
====  ====================  ==========  =============  ======  ======  =====  ========  =====  ======
01    dawlish_channel       12          synthesis      --      --      --     --        --     3,176
01    dawlish_channel       14          synthesis      --      --      --     --        --     3,271
01    dawlish_top           14          synthesis      --      --      --     --        --     836
02    dawlish_channel       12          placement      +19.7   0       --     --        --     3,748
02    dawlish_top           12          placement      +53.9   0       --     --        --     1,432
02    dawlish_channel       14          placement      +10.6   0       --     --        --     3,747
02    dawlish_top           14          placement      -3.8    -3.8    --     --        --     1,665
03    dawlish_channel       14          routed         +39.9   0       +8.1   0         0      3,950
03    dawlish_channel       14          sign-off       +51.5   0       -27.3  --        --     3,950
04    dawlish_channel       14          routed         +49.2   0       +10.1  0         0      3,989
04    dawlish_channel       14          sign-off       +55.5   0       +12.9  --        0      3,989
05    dawlish_top           14          routed         +6.8    0       +10.4  0         0      2,073
05    dawlish_top           14          sign-off       +14.7   0       +9.0   --        0      2,073
06    both, flat            14          flat timing    -5.6    -5.6    +9.0   --        --     --
07    dawlish_channel       14          sign-off PASS  +55.5   0       +12.9  --        0      3,989
08    dawlish_top           14          sign-off OPEN  +14.7   0       +9.0   --        0      2,073
09    dawlish_channel       14          sign-off PASS  +55.5   0       +9.4   --        0      3,965
10    dawlish_top           14          turned, tree   +52.6   0       +10.0  2         2,404  1,349
11    dawlish_top           14          turned, GR     -37.5   -2,033  +10.1  2         5,590  1,811
12    dawlish_top           14          routed         +25.2   0       +9.0   2         0      1,788
13    dawlish_top           14          sign-off FAIL  +16.1   0       +10.5  --        0      1,788
14    dawlish_channel       14          sign-off PASS  +55.5   0       +12.9  --        0      3,989
15    dawlish_top           14          sign-off OPEN  +23.5   0       +11.9  --        0      1,691
16    both, flat            14          flat timing    -6.2    -6.2    +8.7   --        --     --
17    dawlish_top           14          sign-off OPEN  +73.5   0       +12.9  --        0      1,704
18    both, flat            14          flat timing    +54.9   0       -1.1   --        --     --
19    dawlish_channel       14          release PASS   +55.5   0       +12.9  --        0      3,989
19    dawlish_top           14          release OPEN   +73.5   0       +12.9  --        0      1,704
19    both, flat            14          flat timing    +54.9   0       +4.1   --        --     --
20    dawlish_top           14          routed         +44.1   0       +10.4  --        0      1,556
20    both, flat            14          flat timing    +26.0   0       +10.9  --        --     --
21    dawlish_channel       14          release PASS   +55.5   0       +12.9  --        0      3,989
21    dawlish_top           14          release OPEN   +51.5   0       +10.3  --        0      1,556
21    both, flat            14          flat timing    +26.0   0       +10.9  --        --     --
22    dawlish_top_eco       14          ECO routed     +43.9   0       +11.0  --        0      1,556
22    dawlish_top_eco       14          sign-off FAIL  +51.4   0       +10.4  --        0      1,556
23    dawlish_channel       14          release PASS   +55.5   0       +12.9  --        0      3,989
23    dawlish_top           14          release OPEN   +51.5   0       +10.3  --        0      1,556
23    dawlish_top_eco       14          release OPEN   +51.4   0       +10.4  --        0      1,556
23    ECO, flat             14          flat timing    +27.2   0       +11.0  --        --     --
24    dawlish_channel_fast  14          synthesis      --      --      --     --        --     3,303
24    dawlish_top_fast      14          synthesis      --      --      --     --        --     3,040
25    dawlish_channel_fast  14          placement      -49.5   -374.6  --     --        --     3,898
25    dawlish_channel_fast  14          routed         +26.4   0       +10.2  2         0      4,015
25    dawlish_channel_fast  14          sign-off PASS  +31.1   0       +11.5  --        0      4,015
26    dawlish_top_fast      14          routed         +56.3   0       +0.6   321       0      1,521
26    dawlish_top_fast      14          sized branch   +30.6   0       +10.0  --        0      1,657
26    dawlish_top_fast      14          sign-off OPEN  +71.0   0       +4.1   --        0      1,521
26    fast, flat            14          flat timing    +30.1   0       +7.6   --        --     --
27    dawlish_channel       14          release PASS   +55.5   0       +12.9  --        0      3,989
27    dawlish_top           14          release OPEN   +51.5   0       +10.3  --        0      1,556
27    dawlish_top_eco       14          release OPEN   +51.4   0       +10.4  --        0      1,556
27    dawlish_channel_fast  14          release PASS   +31.1   0       +11.5  --        0      4,015
27    dawlish_top_fast      14          release OPEN   +71.0   0       +4.1   --        0      1,521
27    fast, flat            14          flat timing    +30.1   0       +7.6   --        --     --
28    dawlish_top_fast      14          hold causes    --      --      --     --        --     1,521
29    dawlish_top_fast      14          try 3, BUFx2   +8.0    0       +6.1   --        0      1,411
29    dawlish_top_fast      14          try 3, BUFx4   +11.8   0       +6.3   --        0      1,464
29    dawlish_top_fast      14          try 4, V1      +24.8   0       +6.2   --        0      1,428
29    dawlish_top_fast      14          try 4, V2      +11.7   0       +6.1   --        0      1,421
29    dawlish_top_fast      14          try 4, F       +6.4    0       +0.2   --        0      1,598
29    dawlish_top_fast      14          try 5, routed  +11.8   0       +0.1   --        0      1,457
29    dawlish_top_fast      14          try 5, slack   +13.0   0       +0.2   --        --     1,457
29    fast, flat            14          try 5, flat    +9.1    0       +0.9   --        --     --
30    dawlish_channel       14          release PASS   +55.5   0       +12.9  --        0      3,989
30    dawlish_top           14          release OPEN   +51.5   0       +10.3  --        0      1,556
30    dawlish_top_eco       14          release OPEN   +51.4   0       +10.4  --        0      1,556
30    dawlish_channel_fast  14          release PASS   +31.1   0       +11.5  --        0      4,015
30    dawlish_top_fast      14          release OPEN   +13.0   0       +0.2   --        0      1,457
30    fast, flat            14          flat timing    +9.1    0       +0.9   --        --     --
31    dawlish_top_fast_eco  14          bench PASS     --      --      --     --        --     --
32    dawlish_top_fast      14          spares, base   +15.0   0       +2.6   --        0      1,534
32    fast, flat            14          flat timing    +5.7    0       +3.4   --        --     --
33    dawlish_top_fast_eco  14          ECO trial      +14.9   0       +2.5   --        0      1,534
34    dawlish_top_fast_eco  14          metal ECO      +14.9   0       +2.5   --        0      1,534
34    ECO 1.5, flat         14          flat timing    +2.7    0       +3.2   --        --     --
35    dawlish_channel       14          release PASS   +55.5   0       +12.9  --        0      3,989
35    dawlish_top           14          release OPEN   +51.5   0       +10.3  --        0      1,556
35    dawlish_top_eco       14          release OPEN   +51.4   0       +10.4  --        0      1,556
35    dawlish_channel_fast  14          release PASS   +31.1   0       +11.5  --        0      4,015
35    dawlish_top_fast      14          release OPEN   +15.0   0       +2.6   --        0      1,534
35    dawlish_top_fast_eco  14          release OPEN   +14.9   0       +2.5   --        0      1,534
36    dawlish_channel       14          mended, flow   +48.5   0       +10.1  --        0      4,001
36    dawlish_top_fast      14          margin 0 ps    +8.8    0       +0.2   --        0      1,650
36    dawlish_top_fast_eco  14          arrivals FAIL  --      --      -0.02  --        --     1,650
36    dawlish_top_fast      14          margin 2 ps    +18.7   0       +2.4   --        0      1,652
37    all six levels        14          first release  --      --      --     --        --     --
38    dawlish_channel       14          release PASS   +56.8   0       +13.1  --        0      4,001
38    dawlish_top           14          release OPEN   +41.6   0       +8.0   --        0      1,567
38    dawlish_top_eco       14          release OPEN   +41.6   0       +8.0   --        0      1,567
38    dawlish_channel_fast  14          release PASS   +32.8   0       +12.5  --        0      4,013
38    dawlish_top_fast      14          release OPEN   +18.7   0       +2.4   --        0      1,652
38    dawlish_top_fast_eco  14          release OPEN   +18.1   0       +2.1   --        0      1,652
38    1.1, flat             14          flat timing    +23.1   0       +10.6  --        --     --
38    ECO 1.5, flat         14          flat timing    +3.7    0       +2.9   --        --     --
39    both partitions       14          mutants        --      --      --     --        --     --
40    dawlish_top_fast      14          SLVT try 1a    +79.8   0       +2.8   --        --     1,687
40    dawlish_top_fast      14          SLVT try 1b    +18.7   0       +7.9   --        --     1,496
40    dawlish_top_fast      14          SLVT try 2a    +12.0   0       +2.3   --        --     1,550
40    dawlish_top_fast      14          SLVT try 2b    +11.7   0       +2.6   --        --     1,581
40    dawlish_top_fast      14          SLVT try 3a    +16.0   0       +2.0   --        --     1,537
40    dawlish_top_fast      14          SLVT try 3b    +80.1   0       +2.0   --        --     1,552
40    dawlish_top_fast      14          SLVT try 3c    -16.4   -16.4   +2.0   --        --     1,498
40    dawlish_top_fast      14          SLVT try 3d    +11.0   0       +2.0   --        --     1,573
40    dawlish_top_fast      14          SLVT try 3e    --      --      --     GR fail   --     --
41    dawlish_channel       14          release PASS   +56.8   0       +13.1  --        0      4,001
41    dawlish_top           14          release OPEN   +41.6   0       +8.0   --        0      1,567
41    dawlish_top_eco       14          release OPEN   +41.6   0       +8.0   --        0      1,567
41    dawlish_channel_fast  14          release PASS   +32.8   0       +12.5  --        0      4,013
41    dawlish_top_fast      14          release OPEN   +18.7   0       +2.4   --        0      1,652
41    dawlish_top_fast_eco  14          release OPEN   +18.1   0       +2.1   --        0      1,652
====  ====================  ==========  =============  ======  ======  =====  ========  =====  ======
