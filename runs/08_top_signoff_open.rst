.. ===========================================================================
.. 08_top_signoff_open.rst : the top's sign-off run after the partition's pass
.. ===========================================================================

==============================================
Run 08: the top with the partition signed off
==============================================

With the partition signed off (run 07) and a fourth row of feed points over
the SRAM strip, the whole sign-off run of the top was repeated with
``--record`` on commit 8809e02 and the layout of commit 7f8a6c4 (14 min 59 s
on 10 cores)::

    PASS  mutants      2 of 2 items passed, 894 s
    OPEN  ir           fail drop/VDD: 3.8183 % (at most 1.5), 26.7 mV at rebuffer10335
                       fail drop/VSS: 3.6947 % (at most 1.5), 25.9 mV at clkbuf_leaf_34__1523_
    SIGNOFF OPEN dawlish_top (not signed off): 26 passed; open: ir, clocks, electrical
    figures: power_mw=93.027 setup_slack_ns=0.014745 hold_slack_ns=0.008955

The levels check now passes on the partition's run. The drop fell from 5.52 %
(run 05) to 3.82 % with the strip fed, at 93.0 mW, of which 83.0 mW are the
macros' (the eight SRAMs at 2.0 mW each and the four partitions with their
own run's power). Added to the partition's 0.19 %, the two levels give 4.00 %
against the requirements' 3 % (``make check-ir``). The rest of the drop lies in
the strip's thin grid, and stands in ``signoff/pending`` with the clock slew
and the one slew pin of run 05, which did not change.
