.. ===========================================================================
.. 18_own_checks_final.rst : the own checks on the top of run 17
.. ===========================================================================

==========================================
Run 18: the own checks on the last layouts
==========================================

The own checks were run again with ``make -k checks`` on the netlists and
parasitics of sign-off runs 14 and 17 (commit 68f4a92). Flat timing meets
every target but one hold path in shift mode::

    PASS setup.func.SS.core_clk                   WNS     54.9 ps  TNS        0.0 ps       0 of  54779 endpoints failing
    PASS hold.func.FF.core_clk                    WNS     12.9 ps  TNS        0.0 ps       0 of  54751 endpoints failing
    PASS clock.SS.insertion                       378.4 ps, at most 595 ps
    PASS clock.SS.skew                            27.5 ps, at most 100 ps
    FAIL hold.shift.FF.scan_clk                   WNS     -1.1 ps  TNS       -1.1 ps       1 of  59344 endpoints failing

At SS the partitions' registers now see core_clk at 362.1 to 378.4 ps and
the top's at 351.0 to 378.0 ps. The hold miss is tx_in_data[61] to
u_pass_through.stage_data[61] in shift mode at FF: the port's budget counts
from the flat view's reference, the early arrival of a partition register
(231.9 ps), while the register sits behind the pass-through's clock gate
(292.6 ps with its late derate). The top's own sign-off meets the path, and
the miss stands in ``signoff/pending``.

The lanes are as in run 16 (101.5 to 101.7 ps from fclkN to the capture
flops, 41.7 to 42.0 ps of spread). Scan shift passed on every chain of both
levels, the four-state runs found no control output unknown after reset,
neither level uses SLVT cells, the two levels' drops add to 1.285 % against
3 % (``make check-ir``), and the floorplan check failed as it must on the
copy with one SRAM turned.
