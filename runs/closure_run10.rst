Sign-off run 10: the far-loads split through detailed routing
=============================================================

Run 10 carried the far-loads change of the clock tree (record *Clock slew at its cause*) and the
routed repair's corrections through detailed routing on commit 2b39d12. It cleared the clock slew
miss and broke setup on one input path, so its flow was changed again before any sign-off was run.

How it was run
--------------

``make gds THREADS=12`` in a worktree of 2b39d12, with the build folder a copy of release 1.0's flow
folder. The content stamps rebuilt every stage that reads flow/common.tcl; the placement
(``3_place.odb``) came out byte for byte release 1.0's, so the run differs from release 1.0 from the
clock tree on. The flow took 128 minutes, 90 of them detailed routing. The `signoff` command was not
run on it. The own clock script read the final database with the routed repair's extraction, which
uses the sign-off's extraction rules and via resistances.

What it showed
--------------

The tree stage split two nets, those of the trial. Global routing repeated the trial exactly (no
overflow, 29.52%), and detailed routing went through seven passes (18,390, 2,658, 2,177, 28, 1, 1
and 0 violations; release 1.0: 18,361, 2,633, 1,918, 78, 1, 1, 0).

.. list-table::
   :header-rows: 1

   * - Routed, SS, func
     - Release 1.0
     - Run 10
   * - worst clock slew
     - 63.6 ps at clkbuf_leaf_25_clk/A, 3 pins over 60 ps
     - 53.1 ps at clkbuf_leaf_6_u_front.check_clk/A, none over
   * - clk insertion, latest register
     - 341.7 ps
     - 341.5 ps
   * - clk skew
     - 63.6 ps
     - 61.8 ps
   * - axi_clk insertion, skew
     - 324.4, 3.3 ps
     - 320.8, 3.4 ps
   * - setup after the routed repair (flow session)
     - +7.5 ps
     - -7.6 ps at stale_result_reg/D
   * - AXI ready outputs
     - +20.8 ps
     - +8.9 ps
   * - hold at FF (flow's fast sessions)
     - +2.8 ps
     - +1.4 ps before the repair slowed two cells

All six sessions of the own clock script (three corners, two modes) passed: worst clock slew 53.1
ps at SS, 48.8 ps at TT and 49.7 ps at FF (at a column 3 gate's buffer), insertion 341.5, 269.0 and
230.5 ps, skew 61.8, 49.9 and 44.5 ps.

The clock slew miss is gone at its cause: the far leaves now hang on clkbuf_2_2__f_clk_far, and the
worst pin is an ingest check clock leaf at 53.1 ps, the pin that global routing had read at 67.7 ps.

The setup failure is an input path, ``res_process[0]`` to ``stale_result_reg``, whose register is
clocked by clkbuf_leaf_1_clk_regs. That leaf was the one far load of the second split net,
clkbuf_2_3__f_clk_regs, estimated at 43.9 ps, under the tree's own target. Its own driver brought
the leaf 15.4 ps earlier (252.8 against 268.2 ps), while the port budget still counts from the mean
arrival, and the path lost 25.5 ps:

.. code-block:: text

   release 1.0   clkbuf_2_3__f_clk_regs/Y  1115.6   clkbuf_leaf_1_clk_regs/Y 1154.5   stale_result_reg/CLK 1157.1   slack  17.9
   run 10        clkbuf_2_3__f_clk_regs_far/Y 1111.9 clkbuf_leaf_1_clk_regs/Y 1139.6   stale_result_reg/CLK 1141.7   slack  -7.6

The routed repair had nothing left to swap on it (two rounds, the second with no swap). The AXI ready
outputs lost 12 ps because the tree repair sized ``axi_awready_reg`` and its output buffers smaller
this time (SDFHx1, INVx2, BUFx3 against SDFHx4, INVx4, BUFx6f); they still pass.

The routed repair's report shows its corrected steps at work: 11 hold candidates, none with a
hierarchical name (in this design only registers, macros and clock gates keep one, and the hold step
leaves those out), 2 cells slowed, and 24 slew drivers, all from output pins, made faster.

Fix
---

A split makes the far leaves earlier as well as faster, so it is now made only where the far loads
slew over the tree's target of 45 ps (commit 734ebe6). clkbuf_2_2__f_clk's far loads (50.1 to 51.2
ps) are still split, and clkbuf_2_3__f_clk_regs keeps its tree as in release 1.0.

The ECO's early stages on this database
---------------------------------------

To see that the ECO's scripts apply to a frozen database with the new clock buffer, ``make
eco-pre-route THREADS=3`` built the ECO on run 10's final database up to its repair before routing,
and ``signoff run signoff/harq_combiner_eco.toml --only frozen,equiv,goals -D eco_stage=3_3_repair``
judged it. The frozen check passed 7 of 7 items and equivalence 6 of 6. The change measured 1,436
cells added, 198 removed, none resized or moved (goal: at most 1,600 added, none moved). The goals
check stopped with an error only on the figures that a partial run does not measure
(``bench_beats_per_kcycle``, ``die_area_um2``).

Not run
-------

The `signoff` command on the frozen block, the hand-off views and the ECO's routing and later
stages were not run on this database, since its setup failure was known from the flow's own
session.
