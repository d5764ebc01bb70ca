First full pass to GDS
======================

The trial netlist (RTL 778ba4c) was taken through clock tree, global and detailed routing, fill and
GDS, and the whole ``signoff run`` was made on it (run 1). Flow at 2a8ff9b plus the fill-cell and
detailed-routing fixes of this commit; detailed routing ran with 12 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Clock tree and repair (4_cts)
     - 1,207 clock buffers; flow session with both corners: slow setup -73.6 ps (AXI readies, the
       generated clock's latency mixes corners), single-corner slow session -6.8 ps
   * - Global routing (5_1)
     - no overflow, 29% of the resources; single-corner slow setup -17.8 ps on the AXI readies
   * - Detailed routing (5_2)
     - violations 18,769, 2,944, 2,474, 125, 8, 0 over six passes, 98 minutes
   * - Finish (6_final)
     - 74,335 fill and decap cells, 56,751 standard cells without taps and fill
   * - Sign-off run 1
     - SIGNOFF FAIL: 21 checks passed; failed rtl, structure, routing, ir, drc, lvs, slack

Sign-off run 1, main lines:

.. code-block:: text

   fail setup/func/SS: -0.000423 ns, u_control.u_arm_queue.read_pointer[0]_reg/QN to u_control.u_state_ram.u_macro/wd_in[27]
   fail output_setup/func/SS: -0.005802 ns, axi_awready_reg/QN to axi_awready
   ir drop/VDD fail 3.6213 % (at most 3); ir drop/VSS fail 3.7466 %
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   figures: synth_cells=48086 core_area_um2=21638 cell_area_um2=7797.9 power_mw=171.31 setup_slack_ns=-0.005802 hold_slack_ns=0.00137

Hold, clocks, sdc, constrained, exceptions, electrical, gatesim, bench, coverage, mutants, equiv,
crossings, power and placement passed. The routing, DRC and LVS markers come from the patch wires
that extraction dropped before the database was written; the finish stage now writes first. 

Sign-off run 2 read the same routed design with the corrected finish stage (database written before
extraction). It ended SIGNOFF FAIL with 26 checks passed and two failed:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  slack        34 of 36 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.6213 % (at most 3), 25.3 mV at g_column[2].u_column.g_bank[0].u_ram.u_macro
         fail drop/VSS: 3.7466 % (at most 3), 26.2 mV at g_column[1].u_column.g_bank[1].u_ram.u_macro

The slack misses are those of run 1. The worst drop sits at the register-file macros that lie
between two M7 straps, at 21.6 um. We rebuilt the grid on run 2's routed database with the straps on
M7, M8 and M9 at 10.8 um and fed the solver from the new M9 pins in the same way. The drop fell to
1.94% on VDD and 2.10% on VSS, and the unchanged grid gave the sign-off's 3.62% and 3.75% there.

Own checks on the final database: scan shift PASS (16 chains, 140 s), reset xcheck PASS, latency 8
cycles PASS, SLVT 16.20% PASS, utilisation 58.04%; clock figures with run 1's parasitics: clk
insertion 360.7 ps at SS (limit 350, miss), skew 64.6 ps, axi_clk 329.6 ps, clock slew 117.7 ps
(limit 60, miss).
