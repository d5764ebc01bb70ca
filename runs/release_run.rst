Release run 1.0
===============

The release run is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a clean checkout of
e8cb61a, the commit of release 1.0, with an empty build folder under /var/cache. It built and
signed off both configurations in one run: the frozen block from the RTL to GDS, its ``signoff``
run and own checks on three cores beside the ECO's flow on the frozen block's final database,
then the ECO's ``signoff`` run and own checks. ``make handoff-views THREADS=3`` (beside the ECO's
flow, once the frozen block's checks had ended) and ``make eco-handoff THREADS=12`` (after the run)
then wrote the views of both from the same folder. The run was made without ``--release``, since
signoff/pending holds one row: the frozen block's own clock slew miss.

Times
-----

The run began at 01:43 and ended at 06:24 (280.8 minutes of wall time, 2,286 minutes of CPU).
Times are read from the build folder's file dates.

.. list-table::
   :header-rows: 1

   * - Part
     - Threads
     - Minutes
   * - frozen flow, synthesis to GDS (detailed routing 78)
     - 12
     - 116.5
   * - frozen ``signoff`` run, beside the ECO's flow
     - 3 jobs
     - 41
   * - frozen own checks, beside the ECO's flow
     - 1 clock session at a time
     - 13
   * - ECO's flow: synthesis to repair 5, routing 107, routed repair 5, fix round 24, finish and GDS 3
     - 12
     - 144
   * - ECO's ``signoff`` run
     - 12
     - 16
   * - ECO's own checks
     - 4 clock sessions
     - 4
   * - frozen hand-off views (``make handoff-views``), beside the ECO's routing
     - 3
     - 9.3
   * - ECO's hand-off views (``make eco-handoff``), after the run
     - 12
     - 7.4

``make signoff`` ended with ``failed: own-checks`` (exit status 2), from the frozen block's clock
slew; every other part passed.

The frozen block
----------------

Every database of the frozen flow is byte for byte that of sign-off run 9 (``cmp`` on the
synthesis netlist, the placed, clock-tree, global-routed, routed, routed-repair and final
databases and the final netlist); the GDS has the same size and differs in header bytes only
(see the hand-off views below). Detailed routing went
through the same seven passes (18,361, 2,633, 1,918, 78, 1, 1 and 0 violations).

.. code-block:: text

   SIGNOFF PASS harq_combiner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_beats_per_kcycle=1000 synth_cells=48086 die_area_um2=22938 core_area_um2=21621
            cell_area_um2=7705.9 wire_length_um=4.5072e+05 power_mw=171.77 period_ns=0.8889
            setup_slack_ns=0.007461 hold_slack_ns=0.002762 timed_endpoints=38262 exceptions=8
            excepted_endpoints=8 max_delays_ns=0.8889

The sign-off's report file equals run 9's in every verdict, item text and figure; only the
seconds, the build path in two texts and the RTL simulation time differ. The worst items are
therefore those of run 9's record: setup +7.5 ps at SS (func), the AXI ready outputs +20.8 ps,
hold +2.8 ps at FF, worst data slew 314.5 ps (limit 320), capacitance 15.49 fF (limit 23.04),
static IR drop 1.95% on VDD and 2.10% on VSS, gate-level simulation 24 of 24. The record check
wrote the same 14 figures to runs/signoff.csv, which is unchanged.

The own checks (``make own-checks OWN_JOBS=1``) printed the same lines as run 9's, sorted line by
line: four-state reset pass; latency 8 cycles (limit 9); scan shift through all 16 chains; SLVT
16.67% of 55,338 standard cells; utilisation 53.04% at floorplan and 57.66% routed; clock
insertion 341.7 ps at SS (axi_clk 324.4 ps), skew 63.6 ps; and **clock slew fails** in all six
sessions, 63.6 ps at SS, 61.8 ps at TT and 62.8 ps at FF at ``clkbuf_leaf_25_clk/A`` (limit 60
ps), the listed miss.

Its hand-off views equal those written from run 9's and run 7's databases: abstract, both
netlists, pin file, SDC, the six Liberty views and the arcs summary byte for byte, the three SPEF
files but for their date line. For both configurations the GDS has the same size as the earlier
views' and KLayout's layout comparison finds no difference; the differing bytes lie in the
headers.

The layout picture in runs/ was drawn from this run's final database by flow/layout_image.tcl; the
full-size picture is byte for byte run 9's. It was later drawn again from the same database by
scripts/layout_picture.py, with the cells coloured by unit and the signal wires left out.

The ECO
-------

The ECO's flow (``make eco-gds``, log build/eco/gds.log) started from the frozen block's final
database as soon as ``make gds`` had ended. Its databases (the patched synthesis netlist, the cone
copy, placement, scan stitching, repair, routing, the routed repair, the fix round and the final
database and netlist) are byte for byte those of ECO run 2; detailed routing went through the same
fifteen passes (20,512 violations after the first, none after the last), and the fix round's report
is the same: six capture flops slowed from SDFHx1 LVT to RVT and ``_49870_`` made LVT, no cell
added, no wire changed.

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

The ECO's report file equals ECO run 2's in every verdict, item text and figure but the seconds,
the build path in four texts and the RTL simulation time. The worst items are those of ECO run 2's
record: setup +6.3 ps at SS, the AXI ready outputs +21.3 ps, hold +1.9 ps at FF (+9.0 ps TT, +17.0
ps SS), worst data slew 309.7 ps, static IR drop 1.95% and 2.10%, 173.08 mW, gate-level simulation
24 of 24, mutant 102 the one survivor. The change size: 1,437 cells added, 199 removed, 22 resized,
none moved, 37,229 nets rerouted. The record check wrote the same 14 figures, so runs/signoff.csv
is unchanged.

The ECO's own checks (``make eco-own-checks``) passed, with the same lines as ECO run 2's: four-state
reset; latency 8 cycles; scan shift through all 16 chains (512 or 513 flops, the 18 new flops
among them); SLVT 16.79% of 56,576 standard cells; utilisation 58.26% routed; insertion 340.1 ps
at SS (axi_clk 325.6 ps), 270.2 ps at TT; skew 61.9 ps; clock slew 59.1 ps at SS, 57.3 ps at TT and
58.2 ps at FF at ``clkbuf_leaf_25_clk/A``. That pin is the frozen block's miss; its margin in the
ECO comes from the router's new path for the net, not from a change to the tree.

The fix round's report gives its run time as 0 s; by the file dates the stage took 24 minutes.
The line is wrong and is left as it is.

Its hand-off views (``make eco-handoff THREADS=12``) equal ECO run 2's: abstract, both netlists,
pin file (615 pins, byte for byte the frozen block's), SDC, the six Liberty views and the arcs
summary byte for byte, the three SPEF files but for their date line. ``in_rsvd`` has setup and
hold arcs in every ECO view.

Not run
-------

- ``signoff run --release``: signoff/pending holds the own clock slew row.
- The ECO fix round's branch with delay buffers and incremental routing: this run needed only
  threshold-voltage swaps.
- The views were not read into a chip-level run.
