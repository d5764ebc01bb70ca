First closing run of release 1.2
================================

The run was ``make signoff THREADS=12 SIGNOFF_ARGS="--record --release"`` on a clean checkout of
ead7508 with an empty build folder under /var/cache and the locked copy of the limits beside the
checkout. It began at 06:41. It did not give a release. The ``signoff`` command refused the two
arguments together, so the frozen block was not signed off inside ``make signoff``. The same
command with ``--record`` alone was then run by hand on the run's folder and failed on setup, hold
and two routing markers. The ECO's flow was stopped in its repair stage.

Times
-----

Times are read from the build folder's file dates.

.. list-table::
   :header-rows: 1

   * - Part
     - Threads
     - Release 1.1 (min)
     - This run (min)
   * - synthesis to placement (global placement 9.2 and 12.9)
     - 12
     - 14.8
     - 21.3
   * - clock tree and its repair
     - 12
     - 11.7
     - 25.0
   * - global routing and its repair
     - 12
     - 8.2
     - 15.5
   * - detailed routing
     - 12
     - 87.9
     - 134.5
   * - routed repair, finish and GDS
     - 12
     - 7.0
     - 12.2
   * - frozen flow in all
     - 12
     - 129.6
     - 208.4

Every stage took longer than in release 1.1. The stages of our own (clock tree 624 s against
261 s, its repair 562 s against 269 s) do more work for the macro gates and branches. Detailed
routing took 1.4 times as long with about as many violations per pass (18,152, 2,834, 1,892, 43,
2, 2, 0 against 18,846, 2,656, 2,036, 51, 2, 2, 0), and pin access 6.8 minutes against 2.9.
Release 1.1's synthesis, run again on this machine beside the routing, took 88.7 s of CPU against
79.3 s when it was first run, so part of the difference is the machine's load. At this pace the
ECO's flow (138 minutes in release 1.1) and both sign-off runs would bring the whole of ``make
signoff`` to about seven hours.

The sign-off's arguments
------------------------

``make signoff`` passed ``--record --release`` to the frozen block's sign-off, which stopped at
once with

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks that followed then failed for want of the sign-off's parasitics (``no
build/signoff/harq_combiner/parasitics/SS.spef``), and ``make signoff`` ended with status 2 once
the ECO's flow had been stopped. A release run therefore needs a record written by an earlier run
of the same commit, which a closing run with ``--record`` can write, and a run with ``--release``
after it.

The ECO's flow
--------------

The ECO's flow started on the new frozen database at 10:10. Its synthesis, cone copy, placement
and scan stitching ran as in release 1.1 on the gated block:

.. code-block:: text

   registers: every frozen register kept, 18 added
   changed registers  210
   new flops          18
   cells added        1381
   cells removed      195

It was stopped by hand at 10:17 in its repair stage (3_3), in the first setup pass (-218.6 ps at
``g_column[3].u_column.rd_llr[40]_reg/D`` before repair), since the frozen block had already
failed setup and the cores were needed for the trials below. It was not routed.

Sign-off of the frozen block
----------------------------

``signoff run signoff/harq_combiner.toml -j 5 --record --out build/signoff/harq_combiner`` on the
run's folder (42 minutes), then ``make own-checks OWN_JOBS=2``:

.. code-block:: text

   SIGNOFF FAIL harq_combiner (not signed off): 26 passed; failed: routing, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.022604 ns (at least 0), res_process[1] to u_control.u_process_state.unexpected_result_reg/D; 3 of 18908 endpoints miss, by 0.02547 ns in all
   fail hold/func/FF: -0.003747 ns (at least 0), g_column[1].u_column.g_bank[0].u_ram.write_mask[8]_reg/QN to g_column[1].u_column.g_bank[0].u_ram.u_macro/wmask_in[9]; 4 of 18906 endpoints miss, by 0.01057 ns in all
   fail hold/shift/FF: (the same path)
   fail rules/Metal_Spacing/M4: 1 in routing/violations.txt: VDD and net4701 at 132.200 55.329 um
   fail rules/Lef58EolKeepOut/M4: 1 in routing/violations.txt: VDD and net4701 at 132.200 55.329 um
   power_mw: 93.149 (at most 137.4)

The AXI ready outputs meet setup with +15.6 ps at SS (``axi_wready``; release 1.1 +21.0 ps), and
hold is +10.8 ps at TT and +19.2 ps at SS. The record that this run wrote into the checkout's runs/signoff.csv was not committed, since the
run did not sign off. Every other check passed: bench, coverage (100% lines, 99.26% branches),
mutants (100% and 95%), gate-level simulation 24 of 24, equivalence, DRC, LVS, IR drop (0.96%),
electrical, clocks and the SDC checks.
The own checks all passed:

.. list-table::
   :header-rows: 1

   * - Own check
     - Release 1.1
     - This run
   * - clk insertion at SS
     - 340.6 ps
     - 347.2 ps (limit 350)
   * - clk skew at SS
     - 60.2 ps
     - 64.4 ps (limit 80)
   * - axi_clk insertion at SS
     - 323.9 ps
     - 327.2 ps (limit 420)
   * - clock slew, SS / TT / FF
     - 51.4 / 48.9 / 49.7 ps
     - 54.9 / 52.2 / 53.1 ps (limit 60)
   * - macro clock pins driven by their own gate
     - 0 of 34
     - 34 of 34, worst gate output slew 38.1 ps at SS
   * - SLVT share
     - 16.68%
     - 17.60%
   * - utilisation, routed
     - 57.73%
     - 58.46%
   * - latency, reset, scan shift
     - pass
     - pass (8 cycles, 16 chains)

Power
-----

``scripts/power_breakdown.py`` on this sign-off folder reproduces its 93.15 mW exactly. Against
release 1.1's release run (record "Power breakdown of release 1.1"):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 (mW)
     - This run (mW)
   * - macro clock pins
     - 102.99
     - 24.08
   * - macro other pins and leakage
     - 2.83
     - 2.84
   * - macro estimate of the specification
     - 41.20
     - 41.20
   * - clock network
     - 9.29
     - 9.28
   * - registers
     - 7.90
     - 7.88
   * - hold buffers
     - 0.90
     - 1.22
   * - port buffers
     - 0.27
     - 0.25
   * - other logic
     - 6.40
     - 6.39
   * - total
     - 171.79
     - 93.15
   * - of which internal / switching / leakage
     - 118.39 / 9.69 / 2.51
     - 39.80 / 9.62 / 2.52

The gated macro clock pins toggle in 21.5% to 27.1% of cycles on the register files (read pins a
few points above write pins), 17.7% on the state SRAM and 2.6% on the occasion map. The block is
45.8% under release 1.1, against the goal's 20%, so no further recovery was tried.

Setup miss
----------

The failing path runs from the decoder result input ``res_process[1]`` (east edge, 355 ps input
delay) to ``u_control.u_process_state.unexpected_result_reg``. Routed, at SS in the flow's view
(the same as the sign-off's):

.. code-block:: text

   capture clock   283.2 ps (clkbuf_leaf_34_clk_regs), port reference 318.9 ps
   data arrival    1132.9 ps, D slew 83.4 ps, library setup 34.9 ps, slack -22.8 ps
   release 1.1:    capture 269.8 ps, reference 314.9 ps, arrival 1082.3 ps, setup 24.3 ps, slack +25.0 ps

The clock is no worse than in release 1.1. The data path is 50.6 ps longer: synthesis mapped the
cone differently, and global placement put the flop at (35.6, 13.2) um, 31 um south of the
NOR3x1 that drives it and next to the event counter that its output feeds, where release 1.1 had
it beside its cone at (43.8, 41.3). The last net slews at 83 ps, which also raises the setup
time. The path met at placement with ideal clocks (+0.3 ps), so timing-driven placement did not
weigh it, and after the tree it is judged against the port reference, 36 ps later than its
capture clock. Repair left it at -16.9 ps after the tree, -10.0 ps after global routing, and
routing took another 12.6 ps. The routed repair had nothing to swap, since every cell of the
path but the flop was already SLVT.

Two trials through global routing, each from the run's own stages in a copy of the trial folder
at 5 threads, tried to mend it and both failed:

.. list-table::
   :header-rows: 1

   * - Trial
     - After the tree's setup session
     - After global routing (flow view)
   * - this run
     - -16.9 ps
     - -10.0 ps at ``unexpected_result_reg``
   * - ``SETUP_MARGIN_PS=30`` (placement repair keeps 30 ps)
     - -5.0 ps
     - -28.7 ps at the same flop, four more paths under -12 ps
   * - ``CLOCK_EARLY_WINDOW_PS=15`` (early leaves raised to 15 ps under the median)
     - -20.4 ps
     - -11.9 ps at the same flop, 24 clock pins over 55 ps against 14

Neither moves the flop, which is the cause, so neither is kept.

A third trial moves it. Placement now has a step of its own (flow/place.tcl, REGISTERS BESIDE
THEIR INPUT LOGIC) before detailed placement: a register whose D pin is within 30 ps of setup
with ideal clocks, more than 10 um from its D driver and with at least 100 ps to spare at its
output is placed onto that driver, and detailed placement puts it beside it. On this design it
takes exactly the two registers of the failing paths:

.. code-block:: text

   register stale_result_reg: D slack 4.9 ps, 31.4 um from _72259_, output slack 694.853943 ps
   register u_control.u_process_state.unexpected_result_reg: D slack 0.5 ps, 31.6 um from _72269_, output slack 689.690247 ps
   registers moved beside their input logic: 2

``make global-route THREADS=12`` in the trial folder, from placement on:

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
     - Registers moved
   * - after the tree's setup session
     - -16.9 ps (``unexpected_result_reg``)
     - -12.5 ps (``stale_result_reg``)
   * - after global routing, core paths
     - -10.0 ps (``unexpected_result_reg``)
     - +2.4 ps (``process_last_rv[44]_reg``)
   * - after global routing, hold at SS / FF before the routed repair
     - +12.8 / -50.3 ps
     - +12.2 / -50.2 ps
   * - clock pins over 55 ps on global-routing parasitics
     - 14 of 10,066
     - 21 of 10,066

The step is kept. It has not been routed: the worst core paths are now the decoder result's
paths into ``process_last_rv`` and ``process_received``, which lost about 4 ps in routing in this
run, and the routed repair can only swap threshold voltages on them.

Hold miss
---------

At FF the write-mask register of column 1, bank 0 reaches its macro pin 3.7 ps short of hold.
The register is on the column's gated write subtree (clock at 167.5 ps), the macro's write clock
on its branch through five delay buffers, the branch buffer and the new gate (209.7 ps), and the
macro model's hold time is 50 ps. The routed repair found the path but could not mend it, since
it changes neither registers nor macros, and the inverter between them was already RVT.

Routing markers
---------------

The router ended with no violation, and the sign-off's check found one spot on M4 between a VDD
strap and net4701 (a BUFx2 driving the ``ra_words[16]`` flops of all four columns) at (132.2,
55.3) um, read as a spacing and an end-of-line marker. It was not looked into further.

What follows
------------

- The placement step that moves the two registers beside their logic is in the flow and met
  setup at global routing (+2.4 ps); it needs a run through routing and sign-off.
- The hold miss at the macro pins needs a margin at those pins that survives routing, or hold
  buffers in the routed repair.
- A closing run takes about seven hours at this pace, and a release needs a run with
  ``--record`` and then one with ``--release``.
