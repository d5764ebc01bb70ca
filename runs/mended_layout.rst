Layout of the mended design
===========================

This layout takes three mends into the frozen block at once:

- The state SRAM port lets only a waiting arm, drain start or PROC_STATE read take the cycle after
  a context read. The write-back takes only cycles that no other request wants, so one-beat
  repetitions run at one beat a cycle (testbench run ``ingest_rate``: 400 beats in 400 cycles,
  200 before the mend).
- REFUSED_ARMS adds both refusals when an occasion and a PROC_CMD arm are refused in one cycle.
  The event counters take up to two events a cycle (testbench run ``refusals``: 2 at every
  occasion offset from -6 to +22 cycles, 1 at offset 0 before the mend).
- Both mode constraint files derate the macros' setup and hold checks by 10%
  (``set_timing_derate -cell_check``), so sign-off and repair work to 55 ps at every macro input.
  The flow's own constraints repair macro-input hold to 65 ps, 10 ps past the sign-off, because
  routing took at least 13.7 ps from a column write-mask path in the first closing run of release
  1.2.

The runs were made with ``make gds THREADS=12`` in one build folder under /var/cache, each
restarting from the first stage whose inputs changed.

Functional checks
-----------------

``make functional FUNCTIONAL_JOBS=3`` on 37df0c2 (mended RTL and the two new testbench runs):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 106 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  mutants      2 of 2 items passed, 384 s
           note: survivor 15 (all): rtl/event_counter.sv:18: '(events != 2'd0) && !(&count)' stuck at 1 ...
           note: survivor 90 (control): rtl/process_state.sv:146: 'dirty_flag && !capture_here' stuck at 1 ...
           note: survivor 102 (control): rtl/process_state.sv:95: 'early_count != '0' stuck at 1 ...
   figures: bench_beats_per_kcycle=1000

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the mends (first closing run of release 1.2)
     - After
   * - lines covered
     - 100%
     - 99.73%
   * - branches covered
     - 99.26%
     - 98.90%
   * - mutants killed, all / control
     - 100% / 95%
     - 96.67% / 90%

The new uncovered branch is the counters' saturation for two events at 0xFFFE, which no run
reaches. Survivor 15 forces a counter's clock gate open: the counter now adds its events, zero
included, on every edge, so the open gate changes only power. Survivor 90 holds one process's
write-back flag set. Before the mend the extra write-backs took ingest cycles and the throughput
runs saw them; now they take only cycles that nothing else wants, and no port or register shows
the state macro's copy of the dynamic fields, so it changes only the SRAM's activity. Neither
survivor has a test that could kill it at the block's ports. Survivor 102 is release 1.1's.

First run: a clock net on the signal layers
-------------------------------------------

The first run (fb11138) reached detailed routing with core setup at +11.2 ps and hold at SS
+11.4 ps after global routing, no overflow, and 4,180 hold buffers from the tree's repair. Its
global routing report showed 11 clock pins over 55 ps:

.. code-block:: text

   clock pins         10074, 11 over 55 ps
      105.1 ps  clkbuf_leaf_20_clk_regs/A
      102.4 ps  clkbuf_leaf_23_clk_regs/A
       85.6 ps  g_column[3].u_column.g_bank[1].u_ram.u_write_gate.enable_reg/CLK

Every one of them was a load of clknet_rep_2, the copy of clkbuf_2_3__f_clk_regs that the tree
makes for slow loads. Its ten loads ran 86 um along the north row (x = 82 to 168 um), and its
guides lay on M2, M3 and M4, with 32 um of M2 in one piece, although global routing keeps clock
nets on M4 and above. The global router applies the clock layers only to clock nets that drive no
register, and this net drove eight: column_bus[221]_reg, which the tree builder had hung on it,
and seven bank enable registers of columns 2 and 3 at 340 to 342 ps, which the late-load step had
moved onto it from clkbuf_leaf_24_clk_regs. Detailed routing was stopped.

A first fix (c9b1fca) let a late register join a net of buffers only to come back under 350 ps. It
did not act, since the net already had column_bus[221]_reg, and the run was stopped in the tree
stage. The fix that was kept (67d6e18) also moves a register that the tree builder hangs on a net
of buffers to the nearest buffer on that net (one register here, 4.4 um away).

.. list-table::
   :header-rows: 1

   * - After global routing
     - fb11138
     - 67d6e18
   * - core setup (flow view)
     - +11.2 ps
     - +10.9 ps
   * - hold at SS (flow view)
     - +11.4 ps
     - +11.4 ps
   * - clock pins over 55 ps
     - 11 of 10,074, worst 105.1 ps
     - 0 of 10,073, worst 52.8 ps
   * - overflow
     - 0
     - 0

Routed run of 67d6e18
---------------------

The flow went on from global routing to GDS (detailed routing 136 minutes, 18,789, 2,799 and
2,226 violations in the first three passes and none after the seventh; routed repair, finish and
GDS 8 minutes). The routed repair found two cells within 5 ps of hold at FF in each mode (worst
+1.0 ps) and slowed both, and took setup from -4.6 to +6.2 ps with 54 threshold-voltage swaps.
``signoff run signoff/harq_combiner.toml -j 12 --record`` then took 18 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 234 s
   PASS  routing      6 of 6 items passed, 645 s
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed, 939 s
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 23138 (at most 22954)
   SIGNOFF FAIL harq_combiner (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but the goals passed. Setup is +6.2 ps at SS (``res_process[0]`` to
``stale_result_reg``), the AXI ready outputs +11.5 ps, hold +4.5 ps at FF in shift mode and
+4.7 ps in the functional mode (both ``scan_in[10]`` to a bank write-address register), +7.9 ps
at TT and +11.8 ps at SS. The worst hold at any of the 2,403 macro inputs is +8.6 ps at FF
(``g_column[2]`` bank 0 ``waddr_in[1]``). The write-mask pin that missed by 3.7 ps in the first
closing run of release 1.2 now has +33.6 ps, and OpenSTA reads the macro's checks with the
derate, from the final database, the sign-off's parasitics and the functional mode file:

.. code-block:: text

   Startpoint: g_column[1].u_column.g_bank[0].u_ram.write_mask[8]_reg
   Endpoint: g_column[1].u_column.g_bank[0].u_ram.u_macro
                     55.00  256.57   library hold time        (FF)
                             33.55   slack (MET)
                    -55.00 1095.86   library setup time       (SS)
                            518.67   slack (MET)

IR drop is 0.85% on VDD and 0.78% on VSS, routing and DRC show no violation (the 34,683 markers
in the 16 deck rules that stock blocks break too are not judged), and the power on the workload is
93.18 mW. The own checks (``make own-checks``) all passed: insertion 335.4 ps at
SS (axi_clk 322.2 ps), skew 58.6 ps, clock slew 51.2 / 50.0 / 51.4 ps at SS / TT / FF, 34 of 34
macro clock pins on their own gate (worst gate output 38.5 ps), SLVT 15.74% of 57,695 cells,
utilisation 58.17% routed, latency 8 cycles, 16 scan chains shifting, reset check passing.

.. list-table::
   :header-rows: 1

   * - Power by group (mW, TT, workload run)
     - First closing run of release 1.2
     - This run
   * - macro clock pins
     - 24.08
     - 24.08
   * - macro other pins and leakage
     - 2.84
     - 2.83
   * - macro estimate of the specification
     - 41.20
     - 41.20
   * - clock network
     - 9.28
     - 9.10
   * - registers
     - 7.88
     - 7.84
   * - hold buffers
     - 1.22
     - 1.63
   * - port buffers
     - 0.25
     - 0.26
   * - other logic
     - 6.39
     - 6.25
   * - total
     - 93.15
     - 93.18

The hold buffers grew from 1.22 to 1.63 mW (7,804 cells), the price of the macros' 55 ps hold and
of the flow's 65 ps repair target at the macro inputs.

The goal that failed is the outline. The floorplan sized the core to the size nearest 53% for the
cells measured in the scan netlist, and the mended RTL's 6,881.9 um2 of cells (6,823.4 um2 at
freeze) moved that choice from the frozen die of 185.49 x 123.66 um to 186.30 x 124.20 um
(23,138 um2). The outline was fixed at RTL freeze, so the floorplan now takes the frozen core of
3,355 sites by 442 rows (99b7a04), in which the scan netlist fills 53.31%. This layout is
therefore not the block's final layout, and its database was not used for the ECO or the
hand-off views.

Trial of the frozen outline through global routing
--------------------------------------------------

``make global-route THREADS=12`` on 99b7a04, in the same build folder, redid the flow from the
floorplan in the frozen die of 185.49 x 123.66 um. It was judged at global routing only:

.. code-block:: text

   after repair
   slow  setup WNS   -75.1 ps  TNS    -204.2 ps  hold WNS    10.5 ps  TNS       0.0 ps
   clock pins         10100, 54 over 55 ps
       78.3 ps  clkbuf_3_2_0_u_output_fifo.g_entry[4].entry_clk/A
       77.0 ps  clkbuf_0_u_output_fifo.g_entry[4].entry_clk/A
       66.3 ps  clkbuf_4_4_0_g_column[0].u_column.rd_clk/A

The core paths meet (+11.4 ps at ``u_output_fifo.u_output_gate.u_icg/ENA``, flow view; the
-75.1 ps is the AXI outputs in the flow's mixed-corner view), there is no overflow, and the
tree's repair inserted 7,068 hold buffers (4,180 in the larger die). The clock slew does not hold:
the late-load step moved five level-3 buffers of the output FIFO's entry 4 subtree, whose
registers arrived at 348 to 358 ps, onto the output of that entry's ICGx3_ASAP7_75t_SL gate. The
gate then drives six BUFx12_ASAP7_75t_SL inputs spread over 57 um (x = 110 to 166 um) and slews
at 76.9 ps. The run was not routed. The next step is to give such a gate a strong enough drive,
or the moved loads a driver of their own, before the frozen outline is routed.

.. list-table::
   :header-rows: 1

   * - After global routing
     - 67d6e18, larger die
     - 99b7a04, frozen outline
   * - core setup (flow view)
     - +10.9 ps
     - +11.4 ps
   * - hold at SS (flow view)
     - +11.4 ps
     - +10.5 ps
   * - hold buffers from the tree's repair
     - 4,180
     - 7,068
   * - clock pins over 55 ps
     - 0, worst 52.8 ps
     - 54, worst 78.3 ps
   * - overflow
     - 0
     - 0
