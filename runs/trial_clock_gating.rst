Trial of the macro clock gates through global routing
=====================================================

The trial built the RTL with a clock gate on each of the 34 macro clock pins (commit f31204c) from
synthesis to global routing, and judged it at SS before any detailed routing: clock slew at every
tree pin, insertion, skew, the macro gates, setup and hold, and power with the workload's
activity. The tree step needed four changes before its estimates came near release 1.1's, and
the last version reached global routing with figures within a few picoseconds of release 1.1's
at the same stage.

How it was run
--------------

``make global-route THREADS=8`` in an empty build folder. Synthesis, placement and the stages
before them ran once. Each change to ``flow/clock_tree.tcl`` or its settings reran the tree stage
alone, which takes 5 to 9 minutes, and the stages after it were stopped until the tree's estimate
was judged. The own clock script (``scripts/clock_tree.tcl``) read each tree database with
parasitics from placement, and the final global-routing database with parasitics from global
routing (a mode that this trial added to the script). Power was estimated with
``scripts/power_estimate.tcl`` on the global-routing database and release 1.1's activity, and
split with ``scripts/power_breakdown.py``. The sign-off command was not run.

Synthesis gave 48,115 cells with 161 clock gates (127 before), and placement put the 34 gates as
ICGx8DC_ASAP7_75t_SL beside their pins (``macro clock gates as ICGx8DC_ASAP7_75t_SL beside their
pins: 34``).

Tree attempts
-------------

The register tree that the tree builder returned differed from release 1.1's: its median arrival
was 331.0 ps (323.0 ps in release 1.1) and its latest register 362.4 ps (349.3 ps), so each step
after it was read again.

.. list-table::
   :header-rows: 1

   * - Tree version
     - Finding at the tree stage (SS, placement parasitics)
     - Change that followed
   * - 1, gates hung on the branch buffers
     - One delay buffer in the middle of the east columns fed seven macro branches over 40 to 70 um.
       They arrived at 378 to 382 ps before any delay cell, got no delay chain to repeat the wire,
       and their buffers' inputs slewed at up to 63.8 ps.
     - A source feeds at most two branches (``CLOCK_BRANCH_FANOUT``), and each branch is delayed once
       more after its chain is spread, since spreading made one 37 ps early.
   * - 2
     - Branch inputs at 35 ps at most and macro pins at 283 to 337 ps, but insertion 366.7 ps. A
       repeater for a south-west leaf 85 um from its driver added a stage in front of 14 registers
       (364.6 ps), and ``delaybuf_10_clk``, kept for its other loads, put column 3's RA registers
       at 360.9 ps.
     - Slow far loads get a copy of their driver on the same input net in place of a repeater, and a
       load of a buffer whose registers are all late moves to the buffer's input.
   * - 3
     - Insertion 351.2 ps at ``u_control.process_last_rv[43]_reg``, behind ``delaybuf_18_clk``, whose
       registers reach down to 285 ps and could not move inside the 45 ps removal window.
     - Removal window 60 ps and late window 10 ps. A second pass of the late-load step after the
       branches was tried and dropped, because moving loads onto upper nets there raised ten pins
       to 62 to 66 ps and the insertion to 367.0 ps.
   * - 4 (kept)
     - Insertion 352.3 ps at ``u_front.check_llr[188]_reg`` behind the three-level subtree of the
       check gate, skew 62.1 ps, clock slew 52.8 ps, 34 of 34 macro pins on their gate.
     - Taken through global routing.

Results at global routing
-------------------------

.. code-block:: text

   clk        8142     261.8     365.2     350     64.7      80
   axi_clk      83     290.2     339.3     420      5.4      80
   clock slew 59.3 ps at clkbuf_4_13_0_g_column[3].u_column.u_wr_gate.gated_clk/A, over 11910 clock tree pins (limit 60)
   macro clock gates: 34 of 34 macro clock pins driven by their gate, 68 gate pins in the list, worst slew 40.7 ps at g_column[3].u_column.g_bank[2].u_ram.u_read_gate.u_icg/GCLK
   PASS macro clock gates: 34 of 34 macro clock pins driven by their own gate, 34 expected

The same script on release 1.1's global-routing database reads 361.9 ps of insertion, 62.8 ps of
skew and 59.4 ps of clock slew, where its routed sign-off read 340.6 ps, 60.2 ps and 51.4 ps. The
global-routing estimate of insertion is pessimistic by about 21 ps on that evidence, so this tree
is expected near 344 ps once routed, 3 ps later than release 1.1, with about 6 ps of margin. That
is judged close enough to go on, and the routed figure decides.

.. list-table::
   :header-rows: 1

   * - At global routing, after repair (flow view)
     - Release 1.1
     - Trial
   * - Setup WNS at SS (AXI ready outputs, which the sign-off reads at +21 ps)
     - -73.5 ps
     - -71.7 ps
   * - Setup TNS at SS
     - -190.2 ps
     - -214.7 ps
   * - Hold WNS at FF (before the routed repair)
     - -45.9 ps
     - -50.3 ps
   * - Overflow
     - 0
     - 0 (30.01%)
   * - Clock pins over 55 ps
     - 12
     - 14
   * - Insertion, skew, clock slew (own script, global-routing parasitics)
     - 361.9, 62.8, 59.4 ps
     - 365.2, 64.7, 59.3 ps

The gates' enable checks are ICG setup and hold checks, which the flow's timing includes. No
macro gate's enable is among the five worst endpoints of any path group at either corner. After
the tree, the slow-corner setup step left -16.9 ps on process control paths (release 1.1: +5.2 ps),
and after global routing the worst core path is ``u_control.u_process_state.unexpected_result_reg``
at -10.0 ps, where release 1.1 had +7.9 ps at this stage. The later registers of the process
control branches cost that margin. The routed repair, which swaps threshold voltages on paths
within 5 ps, follows, and the routed sign-off decides.

Power
-----

.. code-block:: text

   Group                         Instances    Internal   Switching     Leakage       Total    Share
   Macro clock pins                     18       24.05        0.00        0.00       24.05     25.7
   Macro other pins and leakage         18        0.18        0.33        2.32        2.83      3.0
   Macro estimate (limits file)         18                                           41.20     44.0
   Clock network                      1840        5.99        3.62        0.08        9.68     10.3
   Registers                          8192        6.69        1.22        0.02        7.93      8.5
   Hold buffers                       7036        0.68        0.54        0.00        1.22      1.3
   Port buffers                        560        0.15        0.12        0.00        0.27      0.3
   Other logic                       43325        2.06        4.34        0.07        6.47      6.9
   Total                             60971       39.81       10.16        2.49       93.66    100.0

This estimate sets each macro clock pin's toggle rate from the duty of its enable in release 1.1's
activity (read pins 24.5% to 25.4% of cycles, write pins 21.5% to 22.3%). 54,173 pins of the new
synthesis have no name in release 1.1's activity and take OpenSTA's propagated default, so the
figure is an estimate. At 93.7 mW it is 78 mW under release 1.1 and 44 mW under the goal of
137.4 mW, so no further recovery is taken (the plan's data-path swaps would give well under 1 mW).

Detailed routing
----------------

The trial's database went on to detailed routing (``make gds THREADS=10`` in the same build
folder, from 04:12). It converged like release 1.1's routing but slower, and the run was stopped
at the end of the working session in the fourth pass, so no routed figure, extraction or sign-off
of the gated design exists from it.

.. list-table::
   :header-rows: 1

   * - Pass
     - Release 1.1 (violations)
     - Trial (violations)
     - Trial (minutes)
   * - 0
     - 18,846
     - 18,152
     - 31
   * - 1
     - 2,656
     - 2,834
     - 45
   * - 2
     - 2,036
     - 1,892
     - 36
   * - 3
     - 51
     - stopped
     -

Not checked
-----------

- The shift mode, the TT and FF corners and the routed parasitics were not read by the own clock
  script at this stage.
- The sign-off command was not run on the trial, and detailed routing did not finish.
- Tree version 3's second late-load pass was stopped at the tree stage and never routed.
