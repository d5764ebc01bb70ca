Release run 1.1
===============

The release run of release 1.1 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a clean
checkout of bc099e1, the commit of release 1.1, with an empty build folder under /var/cache. It
built and signed off both configurations in one run: the frozen block from the RTL to GDS, its
``signoff`` run and own checks on three cores beside the ECO's flow on the frozen block's new final
database, then the ECO's ``signoff`` run and own checks. ``make handoff-views THREADS=3`` (beside
the ECO's flow, once the frozen block's checks had ended) and ``make eco-handoff THREADS=12``
(after the run) then wrote the views of both from the same folder, each ending with the
stand-alone read of its hand-off SDC. The run was made without ``--release``, since
signoff/pending held one row when it began: release 1.0's own clock slew miss.

Times
-----

The run began at 18:48 and ended at 23:40 (291.5 minutes of wall time, 2,354 minutes of CPU).
Times are read from the build folder's file dates.

.. list-table::
   :header-rows: 1

   * - Part
     - Threads
     - Minutes
   * - frozen flow, synthesis to GDS (detailed routing 88)
     - 12
     - 129.6
   * - frozen ``signoff`` run, beside the ECO's flow
     - 3 jobs
     - 40
   * - frozen own checks, beside the ECO's flow
     - 1 clock session at a time
     - 8
   * - ECO's flow: synthesis to repair 5, routing 96, routed repair 5, fix round 28, finish and GDS 3
     - 12
     - 138
   * - ECO's ``signoff`` run
     - 12
     - 19
   * - ECO's own checks
     - 4 clock sessions
     - 5
   * - frozen hand-off views (``make handoff-views``, with the SDC reads), beside the ECO's routing
     - 3
     - 20.3
   * - ECO's hand-off views (``make eco-handoff``, with the SDC reads), after the run
     - 12
     - 28.7

``make signoff`` ended with exit status 0: both sign-off runs and both sets of own checks passed.

The frozen block
----------------

The frozen flow ran every stage at commit bc099e1 from an empty folder. The RTL, the constraints
and the scripts of the stages before the clock tree are those of release 1.0 (``git diff e8cb61a
bc099e1``), and synthesis gave the same 48,086 cells; the databases were not compared byte for
byte with release 1.0's, whose build folder is not on this machine. The tree stage split one net,
as in runs 10 and 11:

.. code-block:: text

   far loads: 3 of 10 loads of clkbuf_2_2__f_clk to clkbuf_2_2__f_clk_far at (124.6, 57.6), slew 50.1 50.7 51.2 -> 19.7 20.1 20.4 ps
   far loads: 1 nets split

The tree repair's shift-mode session added 294 hold buffers on port paths with its 20 ps margin
(49 in run 11 with 10 ps). Global routing had no overflow; on its parasitics 12 of 10,030 clock
pins read over 55 ps, the worst 59.4 ps at a column 3 write gate's buffer. Detailed routing went
through seven passes (18,846, 2,656, 2,036, 51, 2, 2 and 0 violations).

The routed repair's report (stage 5_3) shows the corrected steps at work, with the lines that
release 1.0's flow could not write:

.. code-block:: text

   before repair  setup WNS    -1.2 ps  TNS      -2.2 ps
   after repair   setup WNS    10.2 ps  TNS       0.0 ps
   hold candidates    2, 0 with hierarchical names
   cells slowed       0, 0 with hierarchical names
   slew drivers       25, 25 from output pins at the slow corner
   slew drivers left  0
   cells swapped      38

All 25 slew drivers came from output pins, which release 1.0's list dropped, and the report was
read with ``-no_line_splits``. The hold step found two candidates and slowed none, and neither
had a hierarchical name: in this design only registers, macros and clock gates keep one after
synthesis, and the hold step leaves those out, so this run does not exercise the name mapping.
The ECO's pass of the same repair (below) had six candidates, none with a hierarchical name either,
so neither report shows the name mapping at work; that is listed as not exercised. The ECO's fix
round, which has its own edit script, did slow 23 cells with hierarchical names.

.. code-block:: text

   SIGNOFF PASS harq_combiner: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_beats_per_kcycle=1000 synth_cells=48086 die_area_um2=22938 core_area_um2=21621
            cell_area_um2=7720.1 wire_length_um=4.5165e+05 power_mw=171.79 period_ns=0.8889
            setup_slack_ns=0.010239 hold_slack_ns=0.003347 timed_endpoints=38262 exceptions=8
            excepted_endpoints=8 max_delays_ns=0.8889

The lock check had nothing to compare: the checkout lay under /var/cache with no locked copy of
the limits beside it, so the sign-off counted the check not applicable. Release 1.0's run had the
locked copy beside its checkout and passed the check. The limits files of bc099e1 are those of release 1.0, and ``signoff run
signoff/harq_combiner.toml --only lock`` in the work tree at bc099e1, where the locked copy is
beside it, passed 2 of 2 items.

The sign-off's worst items:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - setup, SS func
     - +7.5 ps
     - +10.2 ps, ``u_arm_queue.read_pointer[0]_reg`` to ``g_process[55]``'s clock gate enable
   * - AXI ready outputs, SS
     - +20.8 ps
     - +21.0 ps (``axi_arready``)
   * - hold, FF / TT / SS
     - +2.8 / +7.7 / +7.7 ps
     - +3.3 ps (``u_output_fifo.entries[401]_reg/D``) / +13.7 / +21.9 ps
   * - clock slew on the sign-off's clock pins (registers), TT
     - not read
     - 47.5 ps at ``g_column[3].u_column.ra_llr[22]_reg/CLK``, none of 8,192 over 60 ps
   * - data slew, worst
     - 314.5 ps
     - 292.9 ps at ``_47432_/Y`` (SS), no pin over 320 ps
   * - capacitance, worst
     - 15.49 fF
     - 15.6 fF at ``_59314_/Y`` (FF), limit 23.04 fF
   * - static IR drop, VDD / VSS
     - 1.95% / 2.10%
     - 1.95% / 2.10%
   * - power (TT, workload)
     - 171.77 mW
     - 171.79 mW
   * - standard cells placed, cell area
     - 55,338, 7,705.9 um2
     - 55,540, 7,720.1 um2
   * - gate-level simulation, mutants
     - 24 of 24; 30 of 30, control 19 of 20
     - 24 of 24; 30 of 30, control 19 of 20 (mutant 102 survives)

The record check wrote 14 figures to runs/signoff.csv.

The own checks (``make own-checks OWN_JOBS=1``) all passed: four-state reset; latency 8 cycles
(limit 9); scan shift through all 16 chains (512 flops on chains 0 to 10, 511 on 11 to 15); SLVT
16.68% of 55,540 standard cells; utilisation 53.04% at floorplan and 57.73% routed; and the clock
script in all six sessions:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion (ps)
     - clk skew (ps)
     - axi_clk insertion, skew (ps)
     - Worst clock slew (ps)
     - Release 1.0, worst clock slew (ps)
   * - SS
     - 340.6
     - 60.2
     - 323.9, 3.5
     - 51.4
     - 63.6 (fail)
   * - TT
     - 268.3
     - 48.6
     - 241.3, 2.5
     - 48.9
     - 61.8 (fail)
   * - FF
     - 229.9
     - 43.4
     - 195.1, 2.5
     - 49.7
     - 62.8 (fail)

The shift sessions give the same figures for ``clk``. The worst clock pin is now
``clkbuf_4_13_0_g_column[3].u_column.u_wr_gate.gated_clk/A`` at every corner (a column 3 write
gate's buffer), and no clock pin is over 60 ps. The latest register is
``g_column[1].u_column.wr_write_keep[29]_reg``. Release 1.0's worst pin,
``clkbuf_leaf_25_clk/A``, read from the hand-off netlist, SPEF and SDC in OpenSTA (func mode),
went from 63.6 to 22.2 ps at SS, 16.8 ps at FF; its neighbours 26 and 27 read 21.6 and 21.0 ps at
SS. The copy ``clkbuf_2_2__f_clk_far`` sees 35.2 ps at its input and gives 19.3 ps.

The ECO
-------

The ECO's flow (``make eco-gds``, log build/eco/gds.log) started from the frozen block's new final
database as soon as ``make gds`` had ended, with the ECO's scripts and size goals as in release
1.0. The patched synthesis gave 49,472 cells, as in release 1.0. The cone copy changed 210
registers (18 of them new flops), added 1,398 cells and removed 196, and placement put the new
cells in with 55,344 frozen cells locked. Detailed routing of every net went through eleven passes
(20,554 violations after the first, none after the last). The frozen flow's routed repair then
read:

.. code-block:: text

   before repair  setup WNS  -109.5 ps  TNS    -278.1 ps
   after repair   setup WNS     7.5 ps  TNS       0.0 ps
   hold candidates    6, 0 with hierarchical names
   cells slowed       1, 0 with hierarchical names
   slew drivers       16, 16 from output pins at the slow corner
   slew drivers left  0
   cells swapped      68

The fix round (stage 5_2_fix) found twelve hold endpoints under 0 ps at FF in both modes, the worst
-4.74 ps at ``g_column[2].u_column.g_bank[0].u_ram.write_address[2]_reg/SI``, all scan inputs in
lane column 2. It slowed 23 driving or capturing flops from SDFHx1 LVT to RVT, every one with a hierarchical
name (for example ``g_column\[2\].u_column.ac_beat_select_bank\[1\]_reg``), added no cell and
changed no wire:

.. code-block:: text

   fix round sessions (ps)      setup WNS before/after   hold WNS before/after
     FF func                        63.5     63.5              -4.7      3.2
     FF shift                      651.1    651.1              -4.7      3.2
     SS func                         7.5      7.5              17.3     24.1
     SS shift                      512.0    512.0              17.3     24.1
   before hold endpoints under 0 ps 12, within 5 ps 25; slew drivers over the limit 0, within 20 ps of it 0
   after  hold endpoints under 0 ps 0, within 5 ps 3; slew drivers over the limit 0, within 20 ps of it 0
   run time           1702 s

The stage's run time is now printed (1,702 s, 28 minutes by the file dates as well); release 1.0's
report gave 0 s. The delay-buffer branch was not needed.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 196 changes
         note: clock_tree: frozen.except allows 18 changes
   PASS  goals        4 of 4 items passed
         note: nets_rerouted = 37873, with no bound
   figures: bench_beats_per_kcycle=1000 synth_cells=49472 die_area_um2=22938 core_area_um2=21621
            cell_area_um2=7849.6 wire_length_um=4.7920e+05 power_mw=173.12 period_ns=0.8889
            setup_slack_ns=0.007473 hold_slack_ns=0.003191 timed_endpoints=38334 exceptions=8
            excepted_endpoints=8 max_delays_ns=0.8889
   SIGNOFF PASS harq_combiner_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check was not applicable for the reason given for the frozen block; ``signoff run
signoff/harq_combiner_eco.toml --only lock`` in the work tree at bc099e1 passed 1 of 1 items.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0's ECO
     - Release 1.1's ECO
   * - setup, SS func
     - +6.3 ps
     - +7.5 ps, ``g_column[3].u_column.ra_weight[1]_reg`` to ``rd_llr[40]_reg/D``
   * - AXI ready outputs, SS
     - +21.3 ps
     - +21.6 ps (``axi_arready``)
   * - hold, FF / TT / SS
     - +1.9 / +9.0 / +17.0 ps
     - +3.2 ps (the fix round's worst endpoint above, which it expected at +3.20 ps) / +14.2 / +24.1 ps
   * - data slew, worst
     - 309.7 ps
     - 296.1 ps at ``_49482_/A`` (SS)
   * - static IR drop, VDD / VSS
     - 1.95% / 2.10%
     - 1.95% / 2.10%
   * - power
     - 173.08 mW
     - 173.12 mW
   * - change: added, removed, resized, moved
     - 1,437, 199, 22, 0
     - 1,435, 196, 46, 0 (goal: at most 1,600 added, none moved)
   * - nets rerouted
     - 37,229
     - 37,873
   * - standard cells routed, cell area
     - 56,576, 7,835.3 um2
     - 56,779, 7,849.6 um2

Gate-level simulation passed 24 of 24 and the mutant check left mutant 102 as its one survivor. The
record check wrote 14 figures to runs/signoff.csv.

The ECO's own checks (``make eco-own-checks``) passed: four-state reset; latency 8 cycles; scan
shift through all 16 chains (512 or 513 flops, the 18 new flops among them); SLVT 16.79% of 56,779
standard cells; utilisation 58.33% routed; insertion 341.1 ps at SS (axi_clk 325.5 ps), 269.3 ps
at TT, 231.1 ps at FF; skew 62.8 ps at SS (axi_clk 3.4 ps); clock slew 59.1 ps at SS, 57.5 ps at TT
and 59.2 ps at FF, at ``clkbuf_4_12_0_g_column[2].u_column.u_wr_gate.gated_clk/A``. That pin is a
column 2 write gate's buffer on a net that the ECO routed again; its margin of 0.8 ps is the
thinnest of any own figure in this release and is listed as a weakness.

Hand-off SDC read alone
-----------------------

``make handoff-views`` wrote the hand-off SDC of each mode and corner from the frozen block's final
database (scripts/handoff_sdc.tcl) and then read each into ``sta`` 3.1.0 alone, with the hand-off
netlist, that corner's hand-off SPEF and the corner's libraries with the macro libraries, as a chip
team would (``make handoff-sta``, scripts/handoff_sta.tcl). No flow variable, helper or database
was read. ``check_setup`` found nothing in any file and no unconstrained endpoint. The reads give,
beside the sign-off's figures from its report file of the same run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup, stand-alone (ps)
     - Worst setup, sign-off (ps)
     - Worst hold, stand-alone (ps)
     - Worst hold, sign-off (ps)
   * - func
     - SS
     - +10.24 (AXI ready outputs +20.98)
     - +10.239 (AXI ready outputs +20.976)
     - +21.87
     - +21.871
   * - func
     - TT
     - +48.57
     - +48.569
     - +13.69
     - +13.695
   * - func
     - FF
     - +62.54
     - +62.546
     - +3.35
     - +3.347
   * - shift
     - SS
     - +512.06
     - +512.063
     - +21.87
     - +21.871
   * - shift
     - TT
     - +602.54
     - +602.537
     - +13.69
     - +13.695
   * - shift
     - FF
     - +650.05
     - +650.056
     - +3.35
     - +3.347

The endpoints are the sign-off's: setup at SS in func mode ends at ``g_process[55]``'s clock gate
enable, at TT and FF at ``axi_arready``, and in shift mode at the AXI reset synchroniser's first
flop; hold ends at ``u_control.process_received[182]_reg/SI`` at SS and TT and at
``u_output_fifo.entries[401]_reg/D`` at FF. The figures differ by at most 0.006 ps, within the
rounding of the plain port delays to 0.01 ps; the report prints two decimals, so 13.695 shows as
13.69. The read also compares each figure with the mode file's own reading through the sign-off's
helper on the same parasitics and fails beyond 0.01 ps; the largest gap was 0.01 ps (func FF
setup, 62.54 against 62.55 ps).

The port delays count from the mean clock arrivals that the sign-off measured in the same run
(``clk`` 294.0 ps at SS, 230.1 ps at TT, 195.7 ps at FF; ``axi_clk`` 300.1, 223.8 and 181.0 ps),
and each file names the same reference registers as the sign-off's own SDC of that corner and
mode (its effective.sdc), for example ``state_read_data[11]_reg`` and
``u_axi_slave.read_data[1]_reg`` at SS in func mode. There the ``in_*`` inputs get 758.89 ps
(``-max``, 445 + 313.89) and 274.10 ps (``-min``), and the AXI outputs 596.53 ps (710 - 113.47)
and -98.35 ps.

The layout picture in runs/ was drawn from this run's frozen final database by
scripts/layout_picture.py (``make picture``).

The ECO's hand-off views (``make eco-handoff THREADS=12``) were written after the run from the
same folder, with the ECO's own hand-off SDC (resolved against its database: mean ``clk`` arrival
293.2 ps at SS, ``axi_clk`` 301.6 ps) and the same stand-alone reads:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup, stand-alone (ps)
     - Worst setup, sign-off (ps)
     - Worst hold, stand-alone (ps)
     - Worst hold, sign-off (ps)
   * - func
     - SS
     - +7.47 (AXI ready outputs +21.55)
     - +7.473 (AXI ready outputs +21.550)
     - +24.05
     - +24.051
   * - func
     - TT
     - +49.33
     - +49.323
     - +14.23
     - +14.229
   * - func
     - FF
     - +63.53
     - +63.532
     - +3.19
     - +3.191
   * - shift
     - SS
     - +511.96
     - +511.959
     - +24.05
     - +24.051
   * - shift
     - TT
     - +602.95
     - +602.951
     - +14.23
     - +14.229
   * - shift
     - FF
     - +651.08
     - +651.073
     - +3.19
     - +3.191

They agree with the ECO's sign-off to 0.007 ps, within the rounding of the plain delays, and with
the mode file's reading to 0.01 ps. The worst hold at FF ends at the fix round's first endpoint,
``g_column[2].u_column.g_bank[0].u_ram.write_address[2]_reg/SI``. ``check_setup`` found nothing
and no unconstrained endpoint. The pin file (615 pins) is byte for byte the frozen block's.

Not run
-------

- ``signoff run --release``: signoff/pending held the clock slew row of release 1.0 when the run
  began.
- The routed repair's mapping of timing names to cells with a hierarchical name: neither the frozen
  nor the ECO's routed repair had such a hold candidate in this run, so no report line shows it.
- The stand-alone read of shift mode with the kit's unmodified sequential libraries, made on release
  1.0's database, was not repeated.
- The views were not read into a chip-level run.
