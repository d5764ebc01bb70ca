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
at 76.9 ps. The run was not routed.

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

Clock slew at the frozen outline
--------------------------------

Three changes to the clock steps followed, each judged at global routing in the same build folder
(``make global-route THREADS=12``, restarting from the clock tree stage).

The tree step now gives a clock gate of the register tree whose loads see an edge slower than
45 ps the stronger gate, ICGx8DC_ASAP7_75t_SL, as it gives slow buffers BUFx24 (3d5162f). It
took the gates of output FIFO entries 1, 3 and 4. Global routing then showed 44 clock pins over
55 ps, worst 78.9 ps, on five nets with two other causes:

.. code-block:: text

   net (driver)                                       loads  over 55 ps  worst
   clknet_3_2__leaf_g_column[2].u_column.ra_clk          13          12   78.9 ps
   clknet_0_g_column[3].u_column.u_wr_gate.gated_clk     16          12   65.7 ps
   clknet_1_0__leaf_u_front.check_clk                    10           6   63.9 ps
   clknet_0_g_column[2].u_column.u_wr_gate.gated_clk     16           7   63.3 ps
   clknet_0_g_column[0].u_column.rd_clk                  16           7   62.9 ps

- The first net's buffer stood at (77.8, 95.0) um, just east of column 0's bank 0 macro, and its
  twelve registers at x = 57 to 60 um, west of it. The tree builder places a buffer where its
  topology puts it, and legalisation had moved this one out of the macro to the macro's far
  side. The global router took the leaf net round the macro's south end on M2 and M3. The tree
  step now moves a buffer that drives registers, and whose straight line to their centre crosses
  a macro, to that centre, unless the centre lies inside a macro (00b65d3). It moved 14 leaf
  buffers, the farthest by 46 um (x plus y).
- The other four are inner nets on M4 and M5. Their loads read 37.9 to 53.3 ps on the placement
  estimate that the tree is built with and 62.9 to 65.7 ps on global routing. For the write
  gate's root net of column 3 both read 18.6 to 19.0 fF of wire, so the difference is the
  routed topology's resistance, which the placement estimate does not see. The global routing
  stage now gives a clock buffer whose loads read over 55 ps (CLOCK_REPEATER_SLEW_PS) after the
  design repair a copy on the same input net, for the slow loads on the side of the driver that
  lies farther from it, halfway between the input's driver and those loads' centre (00b65d3). It
  made six copies; the repair that follows sees their arrivals. Two earlier runs of this stage
  stopped before the kept version: the first compared the slews, which OpenSTA gives in ps, with a
  limit in seconds, planned 1,262 copies and then stopped in the design repair with EST-0104
  (inconsistent parasitics state); the second planned the six copies but stopped the same way,
  since the copies had their own incremental routing ahead of the design repair. The step now
  chooses every copy before it makes any, and its copies join the incremental routing that
  follows the design repair.

.. list-table::
   :header-rows: 1

   * - After global routing
     - 99b7a04
     - 3d5162f
     - 00b65d3
   * - core setup (flow view)
     - +11.4 ps
     - +11.4 ps
     - +1.2 ps
   * - hold at SS (flow view)
     - +10.5 ps
     - +11.9 ps
     - +13.5 ps
   * - clock pins over 55 ps
     - 54 of 10,100, worst 78.3 ps
     - 44 of 10,100, worst 78.9 ps
     - 0 of 10,106, worst 53.4 ps
   * - overflow
     - 0
     - 0
     - 0

The run of 3d5162f was stopped at the start of detailed routing. The core setup margin of
00b65d3 at global routing is 10 ps smaller than before (``u_control.process_received[263]_reg``,
+1.2 ps); the routed repair swaps threshold voltages on such paths.

Routed run of 00b65d3
---------------------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on 00b65d3, in the same build folder: the flow
restarted from detailed routing, since the clock tree and global routing stages above were
already those of 00b65d3 and the stages before the clock tree were those of the trial of 99b7a04,
whose inputs are unchanged. Detailed routing took 144 minutes (18,601, 2,791 and 2,188
violations after the first three passes, none at the end). The routed repair read setup at
+7.6 ps before and after it, slowed one hold candidate and swapped 21 slew drivers to faster
cells. The sign-off ran beside the ECO's flow at three jobs:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1178 s
           fail slew/func/SS: 68 pins over; worst _82589_/A 0.3764 ns (at most 0.32)
           fail slew/func/TT: 100 pins over; worst _82589_/A 0.3902 ns (at most 0.32)
           fail slew/func/FF: 110 pins over; worst _82589_/A 0.418 ns (at most 0.32)
           (the same three in shift mode)
   PASS  slack        36 of 36 items passed, 1181 s
   PASS  ir           2 of 2 items passed, 1485 s
   PASS  mutants      2 of 2 items passed, 2657 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail pending/die_area_um2: nothing fails under the pending row harq_combiner:goals:die_area_um2: remove the row
   figures: bench_beats_per_kcycle=1000 synth_cells=48359 die_area_um2=22938 core_area_um2=21621 cell_area_um2=7957.7 wire_length_um=4.5989e+05 power_mw=93.448 period_ns=0.8889 setup_slack_ns=0.007623 hold_slack_ns=0.004214 timed_endpoints=38334 exceptions=8 excepted_endpoints=8 max_delays_ns=0.8889
   SIGNOFF FAIL harq_combiner (not signed off): 26 passed; failed: electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The die area goal is met (22,938 um2 against at most 22,954), so the pending row for it is
removed. Setup is +7.6 ps at SS (``res_valid`` to
``u_control.u_process_state.g_process[53].decode_flag_reg``), the AXI ready outputs +17.7 ps,
hold +4.2 ps at FF in both modes (a bank write-mask register to a scan input in column 3),
+12.7 ps at TT and +14.4 ps at SS. IR drop is 1.09% on VDD and 0.93% on VSS, and the power on the
workload is 93.45 mW. Every other check passed (bench, coverage, mutants with survivors 15, 90 and
102, gate-level simulation, equivalence, LVS, DRC, routing, clocks, constraints).

The electrical failure is one net. net3822 is the output of ``place3822``, a buffer that the
placement's design repair put in front of 176 loads; the routed repair swapped it from
BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL. OpenSTA with the slow libraries, the final database
and the functional mode file reads the same slew on the flow's own routed parasitics and on the
sign-off's: 56 ps at the buffer's output and 376 ps at its far loads, with 16.7 fF of wire and
110 to 143 fF of pins on the net. A faster cell at the driver cannot bring the far loads under
the limit; the loads need to be split over more buffers, which the routed repair does not do.
The miss stands in signoff/pending.

The own checks (``make own-checks``, part of the same ``make signoff``) passed but for the clock
script's insertion delay: 356.6 ps at SS against 350 ps, at ``u_output_fifo.entries[1438]_reg``
(277.7 ps at TT, 235.9 ps at FF). Its clock comes through leaf buffer ``clkbuf_leaf_27_clk``,
output FIFO entry 7's ICGx3_ASAP7_75t_SL gate and three BUFx12 levels
(``clkbuf_0_``, ``clkbuf_3_2_0_`` and ``clkbuf_4_5__f_u_output_fifo.g_entry[7].entry_clk``). The
tree step had moved only that entry's ``clkbuf_3_7_0_`` buffer ahead of its input, since it judges
the arrivals on placement estimates. The miss stands in signoff/pending as an own row. The other
figures: skew 66.5 ps at SS (axi_clk 4.2 ps, insertion 345.0 ps), clock slew 49.1 / 47.4 /
48.8 ps at SS / TT / FF with no pin over 60 ps, 34 of 34 macro clock pins on their own gate
(worst gate output 38.5 ps), SLVT 16.29% of 57,792 cells, utilisation 58.83% routed, latency 8
cycles, 16 scan chains shifting, reset check passing. The power breakdown equals the sign-off's
93.45 mW:

.. list-table::
   :header-rows: 1

   * - Power by group (mW, TT, workload run)
     - Run of 67d6e18
     - Run of 00b65d3
   * - macro clock pins
     - 24.08
     - 24.08
   * - macro other pins and leakage
     - 2.83
     - 2.83
   * - macro estimate of the specification
     - 41.20
     - 41.20
   * - clock network
     - 9.10
     - 9.42
   * - registers
     - 7.84
     - 7.81
   * - hold buffers
     - 1.63
     - 1.51
   * - port buffers
     - 0.26
     - 0.27
   * - other logic
     - 6.25
     - 6.33
   * - total
     - 93.18
     - 93.45

The ECO's flow started on this run's final database beside the sign-off: synthesis, the cone
copy, placement and repair took 6 minutes, and its detailed routing read 20,217 violations after
the first pass (45 minutes). It was stopped by hand there, since it could not finish within the
session and the frozen block needs another layout for the two misses. The ECO is not signed off,
and no hand-off views were written.

Fixes on the routed database
----------------------------

A stage of its own (``make route-fixes``, flow/route_fixes.tcl, outside ``make gds``) was run on
the routed database of 00b65d3 (``make route-fixes THREADS=6`` in the same build folder), with
the script and settings of 4ef5f86. It read the routed
repair's extraction at both corners and made two kinds of edit:

- Slow nets: a net with more than 24 loads whose loads read over 300 ps (320 ps less the routed
  repair's 20 ps margin) had its loads split by position into groups of about 24, each behind a
  BUFx6f_ASAP7_75t_L at its centre. Only net3822 qualified: 176 loads over x 22.5 to 33.2 um,
  y 98 to 114 um, up to 418 ps, worst setup slack at its loads +274 ps; it got 8 buffers.
- Late clock branches: below a clock gate whose registers arrived later than 345 ps (the 350 ps
  limit less 5 ps), each buffer level in turn took the cell of BUFx6f, BUFx8, BUFx10, BUFx12,
  BUFx12f and BUFx16f (SLVT) that gave the earliest latest arrival, keeping a choice only with the
  branch's clock pins under 55 ps and the hold slack at the registers' outputs at least 3 ps,
  since their scan paths lead into other branches. 97 buffers under 12 gates were resized. No
  register later than 345 ps was outside a gated branch.

The stage's report gave these latest arrivals at the slow corner on the routed wires, before and
with the resized cells (hold at the registers' outputs for the two worst in brackets):

.. code-block:: text

   output FIFO entry 7      356.6 -> 347.0 ps  (hold 4.0 ps)
   output FIFO entry 1      353.3 -> 342.0 ps  (hold 3.0 ps)
   output FIFO entry 3      352.0 -> 344.3 ps
   output FIFO entry 5      350.0 -> 343.6 ps
   column 3 ac gate         350.0 -> 343.1 ps
   column 3 rd gate         349.3 -> 344.9 ps
   column 1 commit gate     349.1 -> 344.8 ps
   output FIFO entry 4      348.4 -> 344.7 ps
   column 0 wr gate         346.3 -> 342.0 ps
   column 3 wr gate         345.6 -> 341.0 ps
   AXI request gate         345.0 -> 340.9 ps

Legalisation moved 105 cells, at most 5.9 um. Incremental global routing then handed detailed
routing guides for all 604,110 nets, and detailed routing reworked the whole die: 1,744
violations after the first pass and 1,019 after the second, each pass 50 to 80 minutes at six
threads. In the third pass it stopped with ``[ERROR DRT-1231] Pin
u_registers.counter_value\[76\]_reg/SI does not have access point``, on a register that no edit
had touched, and the stage failed without a database. The script retries such an error by
reading the pin's name from the error message, but the message that the Tcl ``catch`` receives is
only "DRT-1231", so that retry could not have matched; it was never exercised. The stage's
estimates were not routed or signed off.

On this evidence an edit on the routed database costs a full detailed routing at this size, so
the next layout takes the two causes earlier in the flow instead: the design repairs keep a data
net to at most 24 loads (flow constraints), and after global routing the late clock branches are
resized as above, on global-routing parasitics, to 10 ps under the limit, before the hold repair.

The ECO's flow was started again on the final database of 00b65d3 (``make eco-gds THREADS=14`` in
a second build folder) while the stage above ran; the machine was shut down during its detailed
routing, and nothing of that run remains.

Layout of 4618300
-----------------

A new machine with an empty build folder under /var/cache: ``make place THREADS=14``, then ``make
global-route THREADS=14`` and ``make gds THREADS=13`` on 4618300, which takes the two causes
before detailed routing (flow constraints: at most 24 loads on a data net; global routing stage:
late clock branches). Synthesis to placement took 10 minutes, the tree and its repair 9
minutes, global routing with the late-branch session 12 minutes. A first version of the step made
its trial swaps in the stage's own session; its timing figures drifted (a branch read 354.5 ps
before and 344.1 ps after its trials were undone), its slew test read OpenSTA's ps as seconds,
and ``repair_timing`` then stopped with EST-0104 (inconsistent parasitics state). A test session
on the tree database showed that any cell swap after a global-routing estimate leaves that
state, even inside incremental global routing, so the trials moved to a session of their own
(flow/late_branches.tcl), each timed on parasitics estimated again from the global routes.

At placement, setup is +0.7 ps at SS (ideal clocks), 48,723 cells without taps, SLVT 15.2%,
utilisation 54.2%; no data net has more than 24 loads there or after global routing. The tree
step read a median register arrival of 333.2 ps on placement estimates, removed 11 delay buffers
and moved 14 late loads ahead of their buffers.

The late-branch session read 42 clock gates with registers after 340 ps on global-routing
parasitics, none late without a gate, and resized 149 buffers. The latest branches before and
after, on that estimate (the rest end between 335.0 and 346.9 ps):

.. code-block:: text

   u_control.u_process_state.g_process[9] gate    364.2 -> 355.2 ps
   u_control.u_process_state.g_process[8] gate    361.7 -> 353.4 ps
   g_column[3] wr gate                            355.1 -> 353.3 ps
   u_registers response gate                      360.4 -> 352.1 ps
   u_control.u_state_port status gate             358.5 -> 349.4 ps
   output FIFO output gate                        354.5 -> 340.1 ps
   g_column[3] rd gate                            350.6 -> 337.6 ps

After the stage (flow view, both corners in one session): core setup +10.8 ps at SS, AXI ready
outputs -77.7 ps (the flow view's generated-clock artifact), hold +11.5 ps at SS and -49.9 ps at
FF before the routed repair, no overflow (30.30% of the routing resource used), 10,088 clock pins
with none over 55 ps (worst 52.2 ps). The own clock script on this database (global-routing
parasitics, no SPEF) read insertion 355.1 ps at SS at ``u_control.process_received[48]_reg``
(a process gate's branch), skew 57.4 ps, clock slew 52.2 ps, axi_clk 332.8 ps; release 1.1's
global-routing estimate read 21 ps over its routed figure (record "Trial of the macro clock gates through global routing"),
so the routed run decides.

Detailed routing took 55 minutes at 13 threads (18,578, 2,931, 2,024, 41, 2, 2 and 0
violations), the routed repair 3 minutes (setup -9.8 ps before and +5.7 ps after, 4 hold
candidates, none slowed, 17 slew drivers, 40 cells swapped), finish and GDS 2 minutes.

``signoff run signoff/harq_combiner.toml -j 6 --record`` on that database (beside the ECO's flow
at nine threads) took 18 minutes:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 257 s
           fail pending/slew/*: nothing fails under the pending row harq_combiner:electrical:slew/*: remove the row
   FAIL  slack        34 of 36 items passed, 258 s
           fail hold/func/FF: -0.001026 ns (at least 0), g_column[3].u_column.g_bank[1].u_ram.u_write_gate.enable_reg/QN to g_column[3].u_column.g_bank[1].u_ram.write_address[5]_reg/SI; 1 of 18908 endpoints miss, by 0.001026 ns in all
           fail hold/shift/FF: (the same path)
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_beats_per_kcycle=1000 synth_cells=48359 die_area_um2=22938 core_area_um2=21621 cell_area_um2=7913.4 wire_length_um=4.6239e+05 power_mw=93.252 period_ns=0.8889 setup_slack_ns=0.005692 hold_slack_ns=-0.001026 timed_endpoints=38334 exceptions=8 excepted_endpoints=8 max_delays_ns=0.8889
   SIGNOFF FAIL harq_combiner (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. The data slew miss is gone: electrical fails only because its pending
row has nothing left under it. Setup is +5.7 ps at SS. Hold misses by 1.0 ps at FF in both modes
on one scan connection in column 3's bank 1: ``u_write_gate.enable_reg/QN`` through two hold
buffers of the design repair (``hold10590`` and ``hold8287``, both BUFx2_ASAP7_75t_R) to
``write_address[5]_reg/SI``. The routed repair's fast sessions read -1.0 ps there too, but its
hold step only takes SLVT and LVT cells to a slower threshold voltage, and both cells on this path
are already RVT, the slowest the flow uses; so nothing on the path could be slowed.

A change to the routed repair (b5f75e5) named the launching register of a path with no cell
between its registers as a hold candidate, to be taken to a slower threshold voltage. It was made
on the reading that the failing path had no cell between its registers, which the sign-off's
path report, read afterwards, shows to be wrong: the change could not have reached this path. Its run on this routed database (``make gds
THREADS=5`` in a copy of the build folder, restarting at the routed repair) listed 6 paths within
5 ps of hold in each fast session (worst -1.0 ps) and slowed two scan registers of columns 2 and
3 from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, after which the slow session read a setup WNS of
-1,351.8 ps (TNS -200,922.5 ps) while its five worst paths of each group met; the apply step
then stopped, since the swap list gave the registers' names without the database's escapes. The
change was taken back, so the hold miss stands. A session of our own on the routed database with
the routed repair's extraction and the flow constraints, with only those two registers taken to
SDFHx1_ASAP7_75t_R, read the same setup WNS before and after (-9.8 ps, the repair's starting
point), and the same with the sign-off's parasitics read +11.2 ps of hold at FF on the first
register's scan connection; so the -1,351.8 ps came from another step of that repair run, and its
cause was not found.

The own checks (``make own-checks OWN_JOBS=3`` on the final database of 4618300, with the
sign-off's parasitics) all passed: insertion 337.3 ps at SS at
``g_column[3].u_column.g_bank[2].u_ram.write_address[2]_reg`` (265.4 ps at TT, 226.8 ps at FF),
axi_clk 317.8 ps, skew 58.9 ps at SS, clock slew 50.9 / 46.3 / 45.0 ps at SS / TT / FF with no
pin over 60 ps, 34 of 34 macro clock pins on their own gate (worst gate output 38.4 ps), SLVT
15.80% of 58,410 cells, utilisation 58.62% routed, latency 8 cycles, 16 scan chains shifting,
reset check passing, power breakdown total 93.25 mW equal to the sign-off's. The global-routing
estimate of insertion (355.1 ps) was 17.8 ps over the routed figure. Both pending rows of the run
of 00b65d3 are removed, and the hold miss stands in signoff/pending. The picture in the README is
of this run's final database.

Hold on scan connections: run of 248c12a
----------------------------------------

The routed repair now names the launching register of a hold path within the margin on which no
cell can take a slower threshold voltage (none between the registers, or hold buffers already at
RVT), and writes its swap list as Tcl lists, so that a hierarchical name keeps its escapes; the
first hierarchical name in a swap list, in the run of b5f75e5, had stopped the apply step. ``make
gds THREADS=14`` in a copy of the build folder of 4618300 restarted at the routed repair (5
minutes to GDS). Each fast session listed 6 paths within 5 ps of hold (worst -1.0 ps) and 10
candidates; the hold step slowed 6 cells, five of them scan registers taken from
SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, among them ``g_column[3].u_column.g_bank[1].u_ram.
u_write_gate.enable_reg``, the launching register of the sign-off's failing path; 46 cells were
swapped in all. The stage's report again printed a setup WNS of -1,351.7 ps after the repair,
while a session of our own on the stage's database and extraction read +5.7 ps and no negative
slack, so that line of the report is not to be trusted after a register has been swapped (the
report's path lists agree with +5.7 ps); it is listed among the weaknesses.

``signoff run signoff/harq_combiner.toml -j 12 --record`` on that database, from the copy whose
signoff/pending still held the two rows of 00b65d3, passed every check but electrical, which
failed only on its emptied pending row: slack 36 of 36. The same command from the main checkout,
with signoff/pending empty and the build folder pointed at that copy (``-j 13``), gave:

.. code-block:: text

   PASS  lock, placement, size, structure, grid, crossings, bench, equiv, design, coverage, macros,
         parasitics, electrical, corners, slack, lvs, power, exceptions, constrained, clocks, sdc,
         routing, gatesim, drc, mutants, ir, rtl, goals
   figures: bench_beats_per_kcycle=1000 synth_cells=48359 die_area_um2=22938 core_area_um2=21621 cell_area_um2=7913.4 wire_length_um=4.6239e+05 power_mw=93.251 period_ns=0.8889 setup_slack_ns=0.005692 hold_slack_ns=0.005195 timed_endpoints=38334 exceptions=8 excepted_endpoints=8 max_delays_ns=0.8889
   SIGNOFF PASS harq_combiner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +5.7 ps at SS, +38.6 ps at TT and +54.3 ps at FF; hold +5.2 ps at FF in both modes,
+11.4 ps at TT and +13.2 ps at SS (functional mode); IR drop 1.05% on the worse rail; power
93.25 mW on the workload run. ``make own-checks OWN_JOBS=4`` on this database and the sign-off's
parasitics passed with the same figures as on the database of 4618300 (insertion 337.3 ps at SS,
skew 58.9 ps, clock slew 50.9 ps, SLVT 15.80%, latency 8 cycles, 16 scan chains, reset check,
power breakdown 93.25 mW). The README's picture is of this database. The frozen flow was not run
from an empty folder at 248c12a; its stages before the routed repair are those of 4618300, whose
inputs 248c12a leaves unchanged.

The ECO's flow (``make eco-gds THREADS=9``) had been started on the final database of 4618300
beside its first sign-off. Its detailed routing read 20,662 violations after the first pass (20
minutes) and was stopped by hand in the second, since the frozen database it was built on was
about to change. The ECO is not signed off and no hand-off views were written.

The routed repair's setup report
--------------------------------

A session of our own (OpenROAD, four threads) ran the routed repair's slow-corner script on the
routed database of 4618300 with the stage's extraction read back, the swap list's writing left
out. It printed the bogus line again: OpenSTA's ``sta::worst_slack -max`` read -1,351.7 ps and
``sta::total_negative_slack -max`` -310,895.8 ps after the swaps, while the worst path to each of
27,516 endpoints (``find_timing_paths -endpoint_path_count 1``) met, the worst at +5.7 ps. With a
full timing query after every single swap (the same script with a report between the steps) the
incremental figures stayed right (+5.7 ps at the end), and ``sta::network_changed`` left no timing
at all (1e42), so the fault lies in OpenSTA's incremental worst-slack figures after this sequence
of cell swaps and slack queries. The stage's report now sums the worst path to each endpoint
(1762fe8): in the same session it reads -9.8 ps before and +5.7 ps (TNS 0) after the repair.

``make gds THREADS=4`` at 1762fe8 in a copy of the signed-off build folder restarted at the routed
repair (its script had changed), wrote a database byte for byte equal to the signed-off one, and
so left the final database and GDS unchanged, since their stamps read the same content.

The frozen flow from an empty folder at 8cf1cf0
-----------------------------------------------

``make gds THREADS=6`` on a fresh clone of 8cf1cf0 with an empty build folder under /var/cache
was run beside the ECO's flow. Synthesis, scan replacement, floorplan, pins, macros, grid, taps,
global placement, scan stitching, detailed placement and the clock tree wrote files byte for byte
equal to those of the signed-off layout (made at 13 to 14 threads). The global routing stage's
database differed in its bytes but held the same 62,439 instances with the same masters,
places and orientations, the same connections of all 59,365 nets, the same route guides, and
the same stage report and late-branch list. Detailed routing was stopped twice by hand after
about 40 minutes, because with the ECO's detailed routing beside it the two used 40 of the
machine's 47 GB; it was not run again in this session, so ``make gds`` from an empty folder has
not been run to its end at the head of main.

Hand-off views of the frozen block
----------------------------------

``make handoff-views THREADS=1`` wrote the frozen block's views from the signed-off database and
GDS, each timing view in a session of its own for one corner and mode. The stand-alone reads of
the hand-off SDC (OpenSTA 3.1.0, hand-off netlist, SPEF and libraries) gave the mode files'
figures:

.. code-block:: text

   mode  corner  setup (ps)                       hold (ps)
   func  SS        5.69  unexpected_result_reg/D   13.62  u_output_fifo.entries[849]_reg/SI
   func  TT       38.61  axi_awready               11.38  u_output_fifo.entries[849]_reg/SI
   func  FF       54.30  axi_awready                5.20  g_column[1].u_column.ac_beat_select_bank[2]_reg/SI
   shift SS      515.43                            13.17
   shift TT      605.13                            11.49 (mode file 11.48)
   shift FF      653.74                             5.20

The Liberty views differ by corner as they should: the clock-to-output of ``axi_awready`` is
410.8 to 412.2 ps at SS, 314.2 to 314.4 ps at TT and 260.4 to 261.0 ps at FF, and the clock
tree's latest arrival 341.7, 261.4 and 221.0 ps.

ECO on the signed-off database: first run
-----------------------------------------

``make eco-gds THREADS=8`` at 8cf1cf0 (the routed repair of 1762fe8 from its fifth stage on) on
the signed-off final database, with the ECO's synthesis of the previous session reused by its
stamp. The cone copy changed 210 registers, added 1,380 cells (18 flops) and removed 208;
placement spread 1,350 of them to bins under 70% fill, 18.4 um from their seeds on average and
34.3 um at most; the repair before routing added 39 cells, and on placement parasitics its worst clk-group path
met by +7.3 ps (``u_control.process_received[233]_reg/D``). Global routing took 278 s (614,664 um), detailed routing of every net 91
minutes at eight threads (20,662, 3,594, 2,658, 45, 2, 1, 1 and 0 violations), 41,314 wires
differing from the frozen database. The routed repair then read:

.. code-block:: text

   before repair  setup WNS  -349.8 ps  TNS   -2435.4 ps
   after repair   setup WNS  -156.3 ps  TNS    -314.7 ps
   hold candidates    200, 7 with hierarchical names
   cells slowed       62, 7 with hierarchical names
   slew drivers       48, 46 from output pins at the slow corner
   slew drivers left  15
   cells swapped      220

The worst path (``g_column[2].u_column.ra_weight[1]_reg`` to ``g_column[2].u_column.rd_llr[10]_reg/D``)
ran through thirteen new cells that sat in two groups of bins, around (60, 114) um and (75, 80)
um, and crossed between them four times; its nets had 15 to 65 um of pin spread and up to 28.6 fF
of routed load on x1 cells. The fix round's first sessions read hold at FF down to -8.45 ps at
``g_column[3].u_column.ra_llr[10]_reg/D``: every net was routed again, and the net from
``clkbuf_2_1_0_g_column[3].u_column.ra_clk`` to its two leaf buffers came out at 24.9 fF against
12.4 fF in the frozen block, so the leaf under it, which clocks 13 RA registers and the two new
weight flops of column 3, arrived 26 ps later at FF (237.7 against 211.5 ps). A slower capture
flop made those endpoints worse, so the round began to add delay buffers; it was stopped by hand
in its incremental detailed routing (967 violations at 90% of its first pass), since the setup
miss needed a new placement in any case.

ECO placement: relaxation of the new cells
------------------------------------------

The spreading moves each new cell, one at a time, to the nearest bin with room, so cells of one
cone can land on both sides of a full stretch of rows. Six rounds now follow it (c1ce6d8), in
which each new cell leaves its bin and goes to the mean of its nets' centres (clock and supply
nets left out), or to the nearest bin with room to that point. The rounds moved 593, 360, 201, 136,
108 and 77 cells by over half a bin. On the same cone copy, a session of our own ran the ECO's
global routing on the database after the repair before routing and timed it on global-routing
parasitics (both corners in one session, so the AXI ready outputs read the flow view's -70 to -80 ps):

.. code-block:: text

   placement            global routing   clk group, worst (slow)          worst new path
   spread (first run)   614,664 um       -235.2 ps  g_column[2] rd_llr[10]   -235.2 ps
   spread and relaxed   593,971 um         +2.7 ps  stale_result_reg/D        +11.9 ps (g_column[2] rd_llr[4])

The routed first run had lost a further 115 ps on that path between global and detailed
routing. A setup margin of 50 ps for the repair before routing, tried on the relaxed placement,
changed one cell (``eco_cone_1453``, NAND2x1 RVT to SLVT) and was left out.

ECO on the signed-off database: run of c1ce6d8
-----------------------------------------------

``make eco-gds THREADS=10`` on a clone of c1ce6d8, with the signed-off frozen build folder as its
build/flow, rebuilt the ECO from the cone copy on. The copy changed the same 210 registers (1,380
cells added, 18 of them flops, 208 removed); the spreading put 1,350 cells into bins under 70% fill
(18.8 um from their seeds on average, 38.9 um at most) and the six relaxation rounds moved 593,
360, 201, 136, 108 and 77 of them. The repair before routing added 36 cells:

.. code-block:: text

   before repair, placement parasitics
   slow  setup WNS   -69.1 ps  TNS    -220.6 ps  hold WNS   -16.7 ps  TNS     -31.0 ps
   after repair
   slow  setup WNS   -69.1 ps  TNS    -185.8 ps  hold WNS    11.3 ps  TNS       0.0 ps
   clk group worst   u_control.process_received[233]_reg/D   +7.31 ps

The -69.1 ps are the AXI ready outputs, which the flow's view times with both corners in one
session; sign-off times them one corner at a time. Global routing took 250 s for 593,971 um.
Detailed routing of every net ran 62 minutes at ten threads (4,211 s for the stage) and read
20,704, 3,147, 2,551, 58, 6, 6 and 0 violations, with 41,231 routed nets differing from the
frozen database. The routed repair then had little to do:

.. code-block:: text

   before repair  setup WNS     6.3 ps  TNS       0.0 ps
   after repair   setup WNS     6.3 ps  TNS       0.0 ps
   hold candidates    20, 3 with hierarchical names
   cells slowed       9, 3 with hierarchical names
   slew drivers       14, 14 from output pins at the slow corner
   slew drivers left  0
   cells swapped      23

The fix round found no hold endpoint under its 5 ps margin and no slew driver within 20 ps of
its limit, on the sign-off's extraction one corner and mode a session, so it added and changed
nothing (1,067 s):

.. code-block:: text

   fix round sessions (ps)      setup WNS before/after   hold WNS before/after
     FF func                        52.6     52.6               5.3      5.3
     FF shift                      652.7    652.7               5.3      5.3
     SS func                         6.3      6.3              17.9     17.9
     SS shift                      515.3    515.3              18.5     18.5

The clock detour of the first run, on the net from ``clkbuf_2_1_0_g_column[3].u_column.ra_clk``
to its two leaf buffers, did not come back, and the ECO's fix round with delay buffers and
incremental routing was not needed, so it has still not completed a run.

``signoff run signoff/harq_combiner_eco.toml -j 12 --record`` in the clone (with the locked
limits beside it, so the lock check ran) gave **SIGNOFF PASS harq_combiner_eco: 29 passed**, not
applicable antenna, rebuilt, levels, faults and record:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 176 s
   PASS  frozen       7 of 7 items passed, 242 s
           note: placement: frozen.except allows 208 changes
           note: clock_tree: frozen.except allows 18 changes
   PASS  rtl          7 of 7 items passed, 781 s
           note: not a full proof: 190 of 27492 compare points rest on 20000 random cycles
   figures: ... power_mw=94.735 period_ns=0.8889 setup_slack_ns=0.006265 hold_slack_ns=0.005333

Setup is +6.3 ps at SS (+36.7 ps at TT, +52.6 ps at FF) and hold +5.3 ps at FF (+11.3 ps at TT,
+17.9 ps at SS). The frozen check counts 1,416 cells added, 208 removed, 23 resized, none moved
and 40,098 nets rerouted; IR drop is 1.23% on VDD and 0.88% on VSS, power 94.73 mW on the
workload run, and no pin is over the slew or capacitance limit. The equivalence of the patched
RTL to the ECO netlist (the sign-off's rtl check) is not a full proof: 190 of its 27,492 compare
points rest on 20,000 random cycles, as in release 1.1's ECO (191 of 27,455).

``make eco-own-checks`` on the same sources, database and the sign-off's parasitics passed every
check:

.. code-block:: text

   reset xcheck: PASS
   latency: 8 cycles (limit 9): PASS
   scan shift: PASS           (16 chains simulated for 561 cycles at 10 ns)
   PASS SLVT share: 16.02 % of 59618 cells, limit 28 %
   utilisation        59.21 %
   PASS clk insertion delay: 336.5 ps at u_control.process_received[49]_reg/CLK, limit 350 ps
   PASS clk skew: 58.4 ps, ... limit 80 ps
   PASS axi_clk insertion delay: 320.9 ps at request_data[8]_reg/CLK, limit 420 ps
   PASS clock slew: 59.3 ps at clkbuf_4_5__f_g_column[3].u_column.rd_clk/A, limit 60 ps
   Sign-off power_mw in report.json is 94.73 mW, this total is 94.73 mW

The clock slew at that leaf buffer's input, 59.3 ps at SS (56.4 at TT, 57.1 at FF), is 0.7 ps
under the limit and the thinnest margin of any figure of the ECO. The buffer feeds
column 3's read-address registers, whose clock net the ECO routes again.

``make eco-handoff THREADS=1`` then wrote the ECO's views, each timing view in a session of its
own for one corner and mode. The pin order file (615 rows) matched the abstract, and the
stand-alone reads of the hand-off SDC gave the mode files' figures:

.. code-block:: text

   mode  corner  setup (ps)                  hold (ps)
   func  SS        6.26  stale_result_reg/D   17.88  u_output_fifo.entries[849]_reg/SI
   func  TT       36.73  axi_awready          11.27  g_column[1].u_column.in_a[6]_reg/SI
   func  FF       52.57  axi_awready           5.33  g_column[3].u_column.ra_llr[5]_reg/SI
   shift SS      515.34                       18.51
   shift TT      603.63                       11.27
   shift FF      652.69 (mode file 652.70)     5.33

The Liberty views differ by corner: the clock-to-output of ``axi_awready`` is 415.3 to 416.8 ps
at SS, 317.6 to 317.8 ps at TT and 263.1 to 263.7 ps at FF, and the clock tree's latest arrival
341.3, 260.9 and 219.4 ps.

Both configurations from an empty folder at 608538a
---------------------------------------------------

A fresh clone of 608538a with an empty build folder under /var/cache (and the locked limits
beside it) ran ``make gds THREADS=10`` through detailed placement, which was then stopped in the
clock tree step and followed by ``make signoff THREADS=12 SIGNOFF_ARGS=--record``, which went on
from the clock tree. The stages up to the clock tree had written the same bytes at six and at 13 to 14 threads
before (section "The frozen flow from an empty folder at 8cf1cf0"). The whole run took 215
minutes from synthesis to the ECO's own checks.

The frozen block came out as the signed-off one. Global routing gave the same report and branch
list; detailed routing read the same violations in every pass (18,578, 2,931, 2,024, 41, 2, 2 and
0); the final DEF and netlist are byte for byte those of the layout of 4618300 after the routed
repair of 248c12a, ``strmcmp`` finds no difference between the two GDS files, and the SPEF differs
only in its date line. The ECO built on it gave a DEF byte for byte equal to that of the ECO run
of c1ce6d8 and a GDS that ``strmcmp`` finds equal. The routed repair's report of this run reads
+5.7 ps after the repair, where the signed-off run's read -1,351.7 ps (the report of 1762fe8).

.. code-block:: text

   SIGNOFF PASS harq_combiner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks passed
   SIGNOFF PASS harq_combiner_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks passed
   frozen block and ECO signed off

Both sign-off runs checked the lock, and their figures equal those already in runs/signoff.csv,
so ``--record`` left it unchanged. The own checks gave the same figures as before (frozen block:
insertion 337.3 ps, skew 58.9 ps, SLVT 15.80%; ECO: insertion 336.5 ps, skew 58.4 ps, clock
slew 59.3 ps, SLVT 16.02%).

``make handoff-views THREADS=1`` and ``make eco-handoff THREADS=1`` then wrote the views of both
configurations in the same folder. Both pin files (615 rows) matched their abstracts, and every
stand-alone read of a hand-off SDC gave the figures listed above for the frozen block and the
ECO (the mode files' figures to 0.01 ps).
