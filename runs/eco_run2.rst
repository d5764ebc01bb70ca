ECO run 2: the routed fix round on the closing database
=======================================================

ECO run 1 left two misses in the ECO's sign-off: hold -1.7 ps at FF in both modes, from
``scan_in[12]`` to ``g_column[2].u_column.g_bank[3].u_ram.write_address[3]_reg/SI``, and one
output over its slew limit at SS, ``_49870_/Y`` at 336.7 ps (limit 320), an RVT inverter that
drives an SRAM read address over 51 um. This record holds the diagnosis, the routed fix round that
mends both, and the run of the ECO's last stages on sign-off run 9's database.

What the routed repair saw
--------------------------

Sessions of our own read the two pins on three sets of parasitics of ECO run 1's database: the
sign-off's SPEF, the finish stage's and the routed repair's own extraction. All three gave the
same figures to 0.1 ps (336.7 ps at ``_49870_/Y`` at SS, -1.68 and -1.72 ps of hold at FF), so the
flow and the sign-off agree, and the routed repair had seen both. It could not mend them:

- Its hold step only slows SLVT and LVT cells on the path. The path from ``scan_in[12]`` has one
  cell, the port buffer, which is already RVT.
- Its slew list (``slew_drivers`` in flow/common.tcl) keeps input pins only, and reads the
  report without ``-no_line_splits``, so a pin whose long name the report puts on a line of its
  own is skipped. The inverter's output has a limit of its own in the kit's INVBUF library, which
  gives every pin 320 ps by default; the SIMPLE library's outputs have 4,000 ps. Its load, an
  SRAM pin, has none.
- Its hold step looks cells up by the timing tool's names, which for hierarchical names (with
  brackets) find nothing in the database, so only flat-named cells were ever candidates.

These are weaknesses of the frozen flow's routed repair. The frozen flow is left as it is, since
its database is the closing one; the ECO gets a round of its own.

The fix round
-------------

Stage 5_2_fix (eco/fix_round.sh) runs between the frozen flow's routed repair and finish. It
extracts the routed database with the sign-off's rules and via resistances, and runs four sessions
of one corner and one mode each (FF and SS, func and shift):

- at FF, every hold endpoint within 5 ps, and for each the slower threshold voltage of the same
  footprint (the capture flop, else its driver) that the session finds mends it;
- at SS, the setup slack at those endpoints, and at every pin of each proposed cell with the
  slower flavour;
- at both, every pin within 20 ps of its library slew limit (the timing tool's list of the least
  slew slack, macro pins and ports having no limit), with the faster flavour of its driver that
  the session finds brings it out of the margin.

The edit session applies a hold swap that both fast sessions proposed and whose setup slack stays
above 5 ps, and the slew swaps. Only an endpoint that would still miss gets delay buffers
(BUFx2, RVT), and only then are new cells legalised and routed. The same four sessions run on the
result, and eco/fix_report.py writes both readings into the stage's report.

A first version inserted delay buffers at all seven endpoints within the margin and routed
incrementally. On this run's database, at 12 threads, detailed routing went from 1,030 to 931
violations in two passes and then stopped with

.. code-block:: text

   [ERROR DRT-1231] Pin g_column\[0\].u_column.ra_llr\[47\]_reg/SI does not have access point

on a pin that the round had not touched, 55 minutes in. A session of our own had meanwhile shown
that swapping the capture flop from SDFHx1 LVT to RVT moves the SI hold at FF from -1.72 to
+1.87 ps, with at least 247 ps of setup left at its pins at SS, so the round now tries the swap
first.

Run
---

The ECO's earlier stages are those of ECO run 1: their inputs (the frozen netlist and final
database among them) are byte for byte those of sign-off run 9, so make's content stamps found
nothing to redo before stage 5_2_fix. This run is ``make eco-gds THREADS=12``, then
``make eco-signoff THREADS=12 SIGNOFF_ARGS=--record``, ``make eco-own-checks`` and
``make handoff THREADS=8``, on a clean checkout of 22088da whose build folder holds a copy of run
9's frozen build and ECO run 1's ECO stages up to the routed repair.

The fix round took 37 minutes (extraction and the sessions; no routing):

.. code-block:: text

   hold   g_column[2].u_column.g_bank[3].u_ram.write_address[3]_reg/SI   -1.72 ps, SDFHx1 L -> R, 1.87 ps expected
   hold   u_output_fifo.entries[1385]_reg/D                               3.30 ps, SDFHx1 L -> R, 5.96 ps expected
   hold   u_output_fifo.entries[1397]_reg/D                               3.66 ps, SDFHx1 L -> R, 6.71 ps expected
   hold   u_output_fifo.entries[891]_reg/SI                               4.05 ps, SDFHx1 L -> R, 6.84 ps expected
   hold   g_column[3].u_column.g_bank[3].u_ram.u_macro/raddr_in[6]        4.34 ps, left: within the margin, no swap taken
   hold   u_output_fifo.entries[585]_reg/D                                4.62 ps, SDFHx1 L -> R, 7.49 ps expected
   hold   u_output_fifo.entries[1049]_reg/D                               4.73 ps, SDFHx1 L -> R, 7.03 ps expected
   slew   _49870_/Y INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
   cells added 0, cells slowed 6 for hold, cells made faster 1 for slew, nets rerouted 0

   fix round sessions (ps)      setup WNS before/after   hold WNS before/after
     FF func                        63.5     63.5              -1.7      1.9
     FF shift                      647.0    647.0              -1.7      1.9
     SS func                         6.3      6.3              13.7     17.0
     SS shift                      508.2    508.2              13.9     17.2
   after  hold endpoints under 0 ps 0, within 5 ps 2; slew drivers over the limit 0, within 20 ps of it 1

The driver left within the slew margin is the flop ``g_column[0].u_column.wr_value[52]_reg``
(QN 10.3 ps under the limit), whose faster flavours the flow keeps out.

Sign-off
--------

``make eco-signoff THREADS=12 SIGNOFF_ARGS=--record`` took 16 minutes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 199 changes
         note: clock_tree: frozen.except allows 18 changes
   PASS  goals        4 of 4 items passed
         note: nets_rerouted = 37229, with no bound
   figures: bench_beats_per_kcycle=1000 synth_cells=49472 die_area_um2=22938 core_area_um2=21621
            cell_area_um2=7835.3 wire_length_um=4.7917e+05 power_mw=173.08 period_ns=0.8889
            setup_slack_ns=0.006276 hold_slack_ns=0.001867 timed_endpoints=38334 exceptions=8
            excepted_endpoints=8 max_delays_ns=0.8889
   SIGNOFF PASS harq_combiner_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed too: lock, design, bench, gatesim (24 of 24), mutants (survivor 102, as in
the frozen block), coverage, equiv, rtl (191 of 27,455 compare points on random cycles), size,
structure, crossings, placement, macros, grid, routing, drc, lvs, parasitics, corners, clocks,
sdc, constrained, exceptions, slack, electrical, power and ir. The record check wrote the ECO's
14 figures into runs/signoff.csv.

The frozen table's figures: 1,437 cells added, 199 removed, 22 resized, none moved, 37,229 nets
rerouted; the goals bound the first two at 1,600 and 0.

Before and after, against the frozen block
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen block, sign-off run 9
     - ECO run 1 (no fix round)
     - ECO run 2
   * - setup, func, SS
     - +7.5 ps
     - +6.3 ps
     - +6.3 ps (``res_process[2]`` to ``u_control.process_received[79]_reg/D``)
   * - output setup, SS
     - +20.8 ps
     - not read
     - +21.3 ps (``axi_arready``)
   * - hold, FF
     - +2.8 ps
     - -1.7 ps
     - +1.9 ps (``scan_in[12]`` to ``write_address[3]_reg/SI``, func and shift)
   * - hold, SS and TT
     - +7.7 ps
     - not read
     - +17.0 ps (SS), +9.0 ps (TT)
   * - worst data slew, SS
     - 314.5 ps
     - 336.7 ps (over)
     - 309.7 ps (``_51813_/A``), limit 320
   * - static IR drop, VDD / VSS
     - 1.95% / 2.10%
     - not read
     - 1.95% / 2.10%
   * - power
     - 171.77 mW
     - 173.08 mW
     - 173.08 mW
   * - cell area
     - 7,705.9 um2
     - 7,835.3 um2
     - 7,835.3 um2
   * - wire length
     - 450,715 um
     - 479,170 um
     - 479,170 um

The fix round changes no wire, so wire length and cell area stay those of ECO run 1.

Own checks
----------

``make eco-own-checks`` passed on the ECO's sources, final database and sign-off parasitics:
four-state reset; latency 8 cycles (limit 9); scan shift through all 16 chains (512 or 513 flops,
the 18 new flops among them); SLVT 16.79% of 56,576 standard cells; utilisation 58.26% routed;
clock tree in six sessions with insertion 340.1 ps at SS (limit 350), axi_clk 325.6 ps (limit
420), skew 61.9 ps (limit 80) and clock slew 59.1 ps at SS, 57.3 ps at TT and 58.2 ps at FF, all at
``clkbuf_leaf_25_clk/A`` (limit 60). That pin is the frozen block's miss (63.6 ps at SS): the ECO
routed its net again along another path, and its 0.9 ps of margin comes from the router, not from a
change to the tree, so we do not count it as a fix of the frozen miss.

Hand-off views
--------------

``make handoff THREADS=8`` (16 minutes) wrote the views of both configurations from this build
folder: the frozen block's from run 9's database, the ECO's from this run's.

- Frozen block: the abstract, both netlists, the pin file, the Liberty views checked (SS func, FF
  shift) and the arcs summary are byte for byte those written from run 7's database; the SPEF
  files differ from run 7's in their date line only.
- ECO: the pin file (615 pins) is byte for byte the frozen block's. ``in_rsvd`` has setup and hold
  arcs in every view (-136.2 and 184.8 ps in the SS func view, -115.1 and 144.7 ps in the FF shift
  view); the ports without an arc are those of the frozen views less ``in_rsvd``.

The views were not read into a chip-level run.

Not run or not checked
----------------------

- One ``make signoff`` that builds both configurations from an empty build folder. The ECO's
  stages before the fix round were not rerun here: make's content stamps found their inputs equal
  to ECO run 1's, which ran on run 7's database, byte for byte the same as run 9's.
- The fix round's buffer branch with incremental routing, after its one trial stopped with
  DRT-1231.
- The hold margin at FF is +1.9 ps after the round, under the round's 5 ps margin at two endpoints
  (the write address SI above and an SRAM read address pin at +4.3 ps, whose driver is already
  RVT). The sign-off reads the same figures, and judges no margin.
