.. ===========================================================================
.. 03_partition_first_signoff.rst : first whole sign-off run of the partition
.. ===========================================================================

==============================================
Run 03: first sign-off run of the partition
==============================================

The partition was taken through clock tree, repair, global and detailed
routing and fill by the layout flow at CORDIC_STAGES = 14, and the whole
sign-off command was run on it once (``signoff run
signoff/dawlish_channel.toml``, 8 cores, 14 min 52 s). The verdict was
SIGNOFF FAIL, with these lines among others::

    PASS  placement    4 of 4 items passed, 27 s
    PASS  grid         7 of 7 items passed, 47 s
    ERROR rtl          yosys exited with 1: final.v:26286: ERROR: Cannot add cell
                       `\scan_en_tree_0_0' because a signal with the same name was already created
    FAIL  electrical   fail port_buffers: 36 ports meet logic with no buffer or pad between:
                       adc_data[0], adc_data[10] ...
    FAIL  slack        fail hold/shift/FF: -0.025387 ns, adc_data[29] to
                       u_lane_fifo.capture_data[29]$_DFF_P_/D; 85 of 13683 endpoints miss
    FAIL  lvs          fail gds/cells: 77116 cells differ between the GDS and the database
    PASS  routing      6 of 6 items passed, 310 s
    PASS  clocks       13 of 13 items passed
    PASS  sdc          25 of 25 items passed
    figures: setup_slack_ns=0.051492 hold_slack_ns=-0.027295 cell_area_um2=3949.5
             wire_length_um=75097

The causes, and the fixes that followed:

- The scan-enable tree gave each buffer and its output net one name, which a
  netlist reader refuses, so every check that reads the final netlist (rtl,
  structure, crossings, equiv, power, ir, gatesim, parasitics) could not run.
  The nets now have names of their own.
- The ADC ports drive the capture flops with no buffer between, which the
  electrical check forbids at a switching port. The capture flops stay by the
  pins, and each port gets a buffer.
- In shift the ADC ports are timed on scan_clk with no minimum input delay,
  and the capture flops' clock arrives after the mux, so 33 to 85 endpoints
  miss hold by up to 27 ps. Hold is repaired in shift mode too.
- The GDS was streamed before the last database was written. The GDS stage
  now follows the final database.
- The drift run failed on a new decision check of the testbench, which is
  listed in ``signoff/pending`` (run 04).

The layout flow's own reports agreed with sign-off on setup: +39.9 ps at SS
after routing against +51.5 ps signed off, and core_clk insertion 254 to 265
ps with 11.3 ps of skew inside the partition. The capture flops see fclk after
73.5 to 73.9 ps inside the partition.
