Sign-off run 9: the closing run of the frozen block
===================================================

Run 9 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a clean checkout of 3c8c1de with an
empty build folder under /var/cache. It took 145.6 minutes of wall time (1,134 minutes of CPU).
Its flow and constraints are those of run 7 (the stage files of 3c8c1de equal those of 8709732),
and its testbench carries the correction of the AXI clock's start (f5d9343), after which run 7's
database had passed gate-level simulation.

The same database as run 7
--------------------------

We compared run 9's build folder with run 7's, file by file, with ``cmp``. The synthesis netlist,
the scan-stitched placement, the clock tree (``4_cts.odb``), the routed database
(``5_2_route.odb``), the routed repair (``5_3_route_repair.odb``) and the final database, DEF and
netlist (``6_final.odb``, ``6_final.def``, ``6_final.v``) are byte for byte equal. The two GDS files
have the same size and differ in 1,314 bytes, which lie in the date fields of the library and
structure headers. Detailed routing went through the same seven passes (18,361, 2,633, 1,918, 78,
1, 1 and 0 violations). Runs at a fixed thread count repeat exactly, and every figure of run 7 that
reads the database holds for run 9.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS harq_combiner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_beats_per_kcycle=1000 synth_cells=48086 die_area_um2=22938 core_area_um2=21621
            cell_area_um2=7705.9 wire_length_um=4.5072e+05 power_mw=171.77 period_ns=0.8889
            setup_slack_ns=0.007461 hold_slack_ns=0.002762 timed_endpoints=38262 exceptions=8
            excepted_endpoints=8 max_delays_ns=0.8889

Gate-level simulation passed 24 of 24 runs. The worst items of the timing checks:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Path or pin
   * - setup, func, SS
     - +7.5 ps
     - ``u_control.u_arm_queue.read_pointer[0]_reg`` to a process clock gate's enable
   * - output setup, func, SS
     - +20.8 ps
     - ``axi_arready``
   * - hold, FF (both modes)
     - +2.8 ps
     - ``g_column[1].u_column.slice_llr[18]_reg`` to ``u_output_fifo.entries[1479]_reg/SI``
   * - hold, SS and TT
     - +7.7 ps (func), +8.6 ps (shift, SS)
     - ``scan_in[8]`` to a write mask SI
   * - data slew, SS
     - 314.5 ps (limit 320)
     - ``g_column[2].u_column.ac_llr[41]_reg/D``
   * - capacitance, FF
     - 15.49 fF (limit 23.04)
     - ``_56985_/Y``
   * - static IR drop
     - 1.95% VDD, 2.10% VSS (limit 3%)
     - at the state SRAM

The record check wrote 14 figures to runs/signoff.csv. Against run 7's row only the power changed,
from 171.78 to 171.77 mW, since the activity comes from the corrected testbench.

Own checks
----------

``make own-checks`` ran as part of ``make signoff`` on the final database and the sign-off's
parasitics:

- four-state reset: pass
- latency, ingest port to accumulator write: 8 cycles (limit 9), pass
- scan shift: all 16 chains shift (511 or 512 flops each), pass
- SLVT share 16.67% of 55,338 standard cells (limit 28%), utilisation 57.66% routed, pass
- clock tree, six sessions (three corners, two modes): insertion 341.7 ps at SS (limit 350),
  271.9 ps at TT, 235.4 ps at FF; axi_clk 324.4 ps at SS (limit 420); skew 63.6 ps at SS (limit 80);
  **clock slew fails** in all six: 63.6 ps at SS, 61.8 ps at TT and 62.8 ps at FF at
  ``clkbuf_leaf_25_clk/A``, limit 60 ps, with ``clkbuf_leaf_26_clk/A`` (61.6 ps at FF) and
  ``clkbuf_leaf_27_clk/A`` (60.6 ps at FF) also over.

``make signoff`` therefore ended with ``failed: own-checks``. The clock slew miss is the one of
run 7, with the same figures, after the three attempts listed in signoff/pending (run 6 repeater,
run 7 strong-buffer pass, run 8 wide wires). It stays under its own row there.

The layout picture in runs/ is drawn from run 9's final database by flow/layout_image.tcl and
scaled to 900 x 600 pixels with ImageMagick.

Not run
-------

- ``make signoff`` does not build the hand-off views. They were written from a copy of this
  build folder by ``make handoff`` in ECO run 2, and equal those of run 7 (record "ECO run 2").
- No fourth attempt on the clock slew miss was made.
