Grid, clock tree 5 and the routed timing repair
===============================================

Sign-off runs 3 and 4 read the frozen RTL (778ba4c) through the flow of this commit: the M7 to M9
straps at 10.8 um, clock tree 5 (record "Clock tree at 888.9 ps"), 10 ps of setup margin for routing,
and the timing repair stage 5_3 on the routed database. Detailed routing ran with 12 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Clock tree (4_1)
     - 344.4 ps insertion, 57.3 ps skew, one pin at 61.5 ps of slew at SS with placement parasitics
   * - Global routing (5_1)
     - no overflow, 29.1% of the resources, 545,796 um
   * - Detailed routing (5_2)
     - violations 17,981, 2,575, 2,146, 93, 12, 8, 8, 0 over eight passes, 105 minutes
   * - Routed repair (5_3)
     - setup at SS on extracted parasitics from -5.7 ps to +8.0 ps by 17 faster cells, and three
       input buffers slowed for hold in shift mode

Run 3
-----

The first routed repair stage wrote its database after extraction, which drops the router's patch wires, as
the finish stage had done in run 1. The sign-off then found them missing again:

.. code-block:: text

   FAIL  routing      5 of 20 items passed   (Min_Area/M2 14,571, Corner_Spacing/M3 4,098, ...)
   FAIL  drc          2 of 9 items passed    (V1.M2.EN.2 16,882, M3.S.6 1,290, ...)
   FAIL  lvs          6 of 7 items passed    (gds/wires: 9 wires of the database missing from the GDS)
   FAIL  electrical   9 of 13 items passed   (slew: _50444_/A 0.3317 ns at SS, _57391_/C 0.32 ns at FF, limit 0.32)
   OPEN  slack        35 of 36 items passed  (hold/shift/FF: -0.001387 ns, axi_rready to u_axi_slave.read_response_reg/D)
   FAIL  ir           2 of 3 items passed    (drop/VDD 1.9463 %, drop/VSS 2.0989 %: both pass, the pending row failed)
   figures: setup_slack_ns=0.005014 hold_slack_ns=-0.001387 power_mw=171.59 cell_area_um2=7737.1

Setup passed in every mode and corner, and the static drop passed on both rails. The stage now
writes a list of swaps from its extracted session and applies them to the routed database in a
session of its own. Two sessions at the fast corner, one for each mode, name the cells on paths
within 3 ps of hold. The slow session gives each of them the slowest threshold voltage that keeps
its setup margin, before the setup swaps. In shift mode the port axi_rready reaches
read_response_reg through its input buffer, whose LVT cell became RVT.

Run 4
-----

Run 4 read the same routed design with the corrected routed repair stage. It ended SIGNOFF FAIL with 25
checks passed:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   9 of 13 items passed   (slew: _50444_/A 0.3317 ns at SS, _57391_/C 0.32 ns at FF, limit 0.32)
   OPEN  slack        35 of 36 items passed  (hold/shift/FF: -0.00099 ns, axi_araddr[5] to request_address[5]_reg/D)
   FAIL  ir           2 of 3 items passed    (drop/VDD 1.9463 %, drop/VSS 2.0989 %: the stale pending row failed)
   figures: setup_slack_ns=0.005014 hold_slack_ns=-0.00099 power_mw=171.59 cell_area_um2=7737.1
            wire_length_um=4.5001e+05

The ir row of the pending list was removed after this run, so ir no longer fails. The remaining misses
are one slew pin in each corner, 12 ps over at SS, and a hold miss of 1 ps in shift mode on an AXI
address input. The routed repair's own sessions read neither: its slow session found no pin over the slew limit,
and its fast session in shift mode put that input path above its 3 ps hold margin. Their extraction
and the sign-off's differ by those few picoseconds. A wider hold margin and a slew check against
the sign-off's reading were not tried.

Own checks on run 4's final database, with the sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree, SS func
     - insertion 343.2 ps, skew 65.7 ps, axi_clk 323.9 ps; slew 60.5 ps at clkbuf_macro_2/Y (FAIL,
       limit 60 ps, the only pin over)
   * - Clock tree, TT and FF, both modes
     - PASS; insertion 270.5 ps (TT) and 232.7 ps (FF), slew at most 48.5 ps
   * - Scan shift
     - PASS, 16 chains
   * - Four-state reset
     - PASS, 1,891 cycles checked
   * - Latency
     - 8 cycles, PASS (limit 9)
   * - SLVT share, utilisation
     - 16.53% of 55,679 cells (PASS, limit 28%); 57.76%
