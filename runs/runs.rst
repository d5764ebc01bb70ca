Runs
====

One row per run that decided something. Slack is setup at the slow corner (SS, 0.63 V, 100 C) with
5% derates and 27 ps uncertainty, and hold is the worst hold slack at any corner. Overflow is that of
global routing, and DRC is what the sign-off judges. Area is the standard-cell area with taps,
without the 4,643.8 um2 of macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - bank count, 3 / 4 / 5 banks
     - the units as first written, before 6ad91eb
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 5,750 / 6,256 / 6,380 (no taps)
     - bank_count
   * - trial placement 1
     - 51edcdb
     - detailed placement
     - -12.6
     - -25.0
     - not run
     - not run
     - not run
     - 7,122.8
     - trial_placement
   * - trial placement 2
     - 38f97e2
     - detailed placement
     - +1.0
     - 0.0
     - not run
     - not run
     - not run
     - 7,075.3
     - trial_placement
   * - mutant check baselines
     - 779a263 to 02103b2
     - RTL simulation
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not run
     - mutant_baseline
   * - sign-off run 1
     - 778ba4c
     - GDS, whole sign-off
     - -5.8 (output), -0.4 (internal)
     - -11.7
     - +1.4 ps
     - 0
     - about 23,000 markers (patch wires lost)
     - 7,797.9
     - first_full_pass
   * - sign-off run 2
     - 778ba4c
     - GDS, whole sign-off
     - -5.8 (output), -0.4 (internal)
     - -11.7
     - +1.4 ps
     - 0
     - 0 judged (24,208 in rules that stock blocks break)
     - 7,797.9
     - first_full_pass
   * - sign-off run 3
     - 778ba4c
     - GDS, whole sign-off
     - +5.0
     - 0
     - -1.4 ps (shift, FF)
     - 0
     - about 23,000 markers (routed repair dropped patch wires)
     - 7,737.1
     - closure_run3
   * - sign-off run 4
     - 778ba4c
     - GDS, whole sign-off
     - +5.0
     - 0
     - -1.0 ps (shift, FF)
     - 0
     - 0 judged
     - 7,737.1
     - closure_run3
   * - run 5, hold margin 10 ps in the routed repair (not kept)
     - 778ba4c
     - GDS, signoff --only lock,slack,electrical
     - not read
     - not read
     - -0.99 ps (shift, FF)
     - 0
     - not run
     - not read
     - closure_run6
   * - sign-off run 6, 1.5:1 die, clean checkout of 6cb0726
     - 778ba4c
     - GDS, whole sign-off and own checks
     - -4.1 (output axi_wready), +3.1 (internal, routed repair)
     - -8.0 (output)
     - -5.4 ps (scan_in[12], FF)
     - 0
     - 0 judged
     - 7,700.3
     - closure_run6
   * - sign-off run 7, port references and slow-corner setup session, clean checkout of 8709732
     - 778ba4c
     - GDS, whole sign-off and own checks
     - +7.5 (internal), +20.8 (output axi_arready)
     - 0
     - +2.8 ps (FF)
     - 0
     - 0 judged
     - 7,705.9
     - closure_run7
   * - run 8, wide rule on the 54 clock nets over 30 um, clean checkout of 1c17cda (stopped)
     - 778ba4c
     - detailed routing, sixth pass
     - not timed after routing
     - not timed after routing
     - not read
     - 0
     - 556 routing violations after five passes (504 Rect Only on M4 and M5)
     - not read
     - closure_run8
   * - sign-off run 9, the closing run of the frozen block, clean checkout of 3c8c1de (flow of run 7)
     - 778ba4c
     - GDS, whole sign-off (SIGNOFF PASS) and own checks (clock slew fails)
     - +7.5 (internal), +20.8 (output axi_arready)
     - 0
     - +2.8 ps (FF)
     - 0
     - 0 judged
     - 7,705.9
     - closure_run9
   * - ECO run 1, repetition weighting on a copy of run 7's database, clean checkout of 6fc8238
     - 778ba4c with the ECO's patches
     - ECO GDS, its whole sign-off, own checks and hand-off views
     - +6.3
     - 0
     - -1.7 ps (FF, scan_in[12])
     - 0
     - 0 judged
     - 7,835.3
     - eco_run1
   * - ECO run 2, routed fix round and the ECO's last stages on run 9's database, clean checkout of 22088da
     - 778ba4c with the ECO's patches
     - ECO GDS, its whole sign-off (SIGNOFF PASS), own checks and hand-off views
     - +6.3
     - 0
     - +1.9 ps (FF)
     - 0
     - 0 judged
     - 7,835.3
     - eco_run2
   * - release run 1.1, make signoff of bc099e1 from an empty build folder: frozen block and ECO
     - 778ba4c, and with the ECO's patches
     - GDS of both, both whole sign-offs (SIGNOFF PASS for both), own checks of both (all pass)
     - frozen +10.2 (internal), +21.0 (output); ECO +7.5, +21.6
     - 0
     - frozen +3.3 ps, ECO +3.2 ps (FF)
     - 0
     - 0 judged
     - frozen 7,720.1, ECO 7,849.6
     - release_run_1_1
   * - release run 1.0, make signoff of e8cb61a from an empty build folder: frozen block and ECO
     - 778ba4c, and with the ECO's patches
     - GDS of both, both whole sign-offs (SIGNOFF PASS for both), own checks of both (frozen clock slew fails)
     - frozen +7.5 (internal), +20.8 (output); ECO +6.3, +21.3
     - 0
     - frozen +2.8 ps, ECO +1.9 ps (FF)
     - 0
     - 0 judged
     - frozen 7,705.9, ECO 7,835.3
     - release_run
   * - clock tree trial, far loads split, release 1.0 placement to global routing (2b39d12, scratch folder)
     - 778ba4c
     - global routing and its repair
     - +5.5 (clk group, two-corner session)
     - not read
     - +11.3 ps (SS)
     - 0
     - not run
     - not read
     - clock_far_loads
   * - sign-off run 10, far loads split, from release 1.0's placement (2b39d12, copied build folder)
     - 778ba4c
     - GDS and own clock script (sign-off not run)
     - -7.6 (input path to stale_result_reg), AXI outputs +8.9
     - -7.6
     - +1.4 ps (FF, before the routed repair)
     - 0
     - 0 (router)
     - not read
     - closure_run10
   * - sign-off run 11, far loads split only when slow, from release 1.0's placement (734ebe6, copied build folder)
     - 778ba4c
     - GDS, own clock script and OpenSTA sessions at SS and FF (sign-off not run)
     - +7.3, AXI outputs +16.0
     - 0
     - -4.9 ps func, -5.2 ps shift (FF, scan_in[10])
     - 0
     - 0 (router)
     - not read
     - closure_run11
   * - trial of the macro clock gates, tree version 1 (gates on the branch buffers)
     - f31204c
     - clock tree (stopped)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not read
     - trial_clock_gating
   * - trial of the macro clock gates, tree version 4
     - f31204c
     - global routing, own clock script and power estimate
     - -71.7 (flow view, AXI outputs), core -10.0
     - -214.7
     - -50.3 ps (FF, before the routed repair)
     - 0
     - not run
     - 7,995.0 (with taps, release 1.1 7,837.1 at this stage)
     - trial_clock_gating
   * - trial of the macro clock gates, tree version 4, detailed routing
     - f31204c
     - detailed routing pass 3 (stopped at the end of the session)
     - not timed
     - not timed
     - not run
     - 0
     - 1,892 router violations after pass 2
     - not read
     - trial_clock_gating
   * - first closing run of release 1.2, make signoff of ead7508 from an empty build folder, then the frozen block's sign-off by hand
     - f31204c
     - frozen GDS and sign-off (SIGNOFF FAIL: slack, routing), own checks (all pass); ECO stopped in its repair stage
     - -22.6 (internal), +15.6 (output)
     - -25.5
     - -3.7 ps (FF, macro write-mask pin)
     - 0
     - 2 sign-off markers (M4 spacing and end of line, one spot)
     - 7,878.1
     - closing_run_1_2
   * - setup trial on the first closing run: SETUP_MARGIN_PS=30 at placement
     - f31204c
     - global routing
     - -70.9 (flow view, AXI outputs), core -28.7
     - -370.0
     - -57.0 ps (FF, before the routed repair)
     - 0
     - not run
     - not read
     - closing_run_1_2
   * - setup trial on the first closing run: CLOCK_EARLY_WINDOW_PS=15
     - f31204c
     - global routing
     - -71.2 (flow view, AXI outputs), core -11.9
     - -216.6
     - -50.1 ps (FF, before the routed repair)
     - 0
     - not run
     - not read
     - closing_run_1_2
   * - setup trial on the first closing run: registers moved beside their input logic at placement
     - f31204c
     - global routing
     - -71.6 (flow view, AXI outputs), core +2.4
     - -204.8
     - -50.2 ps (FF, before the routed repair)
     - 0
     - not run
     - not read
     - closing_run_1_2
   * - mended design, first run (clock net on the signal layers), stopped in detailed routing
     - fb11138
     - global routing
     - -77.1 (flow view, AXI outputs), core +11.2
     - -221.5
     - +11.4 ps (SS, flow view)
     - 0
     - not run
     - not read
     - mended_layout
   * - mended design, registers kept off buffer nets in the clock tree
     - 67d6e18
     - signed off, FAIL on the die-area goal only
     - +6.2
     - 0.0
     - +4.5 ps (FF, shift)
     - 0
     - 0
     - 7,929.4
     - mended_layout
   * - mended design at the frozen outline, trial
     - 99b7a04
     - global routing
     - -75.1 (flow view, AXI outputs), core +11.4
     - -204.2
     - +10.5 ps (SS, flow view)
     - 0
     - not run
     - not read
     - mended_layout
   * - frozen outline, stronger gates for slow edges, stopped at the start of detailed routing
     - 3d5162f
     - global routing
     - -74.6 (flow view, AXI outputs), core +11.4
     - -202.7
     - +11.9 ps (SS, flow view)
     - 0
     - not run
     - not read
     - mended_layout
   * - frozen outline, leaf buffers across macros moved, clock copies on global routing
     - 00b65d3
     - global routing
     - -81.0 (flow view, AXI outputs), core +1.2
     - -235.6
     - +13.5 ps (SS, flow view)
     - 0
     - not run
     - not read
     - mended_layout
   * - frozen outline, routed and signed off, FAIL on one net's data slew
     - 00b65d3
     - signed off, FAIL (electrical; own insertion delay 356.6 ps)
     - +7.6
     - 0.0
     - +4.2 ps (FF)
     - 0
     - 0
     - 7,957.7
     - mended_layout
   * - fixes on the routed database of 00b65d3, stopped in detailed routing (DRT-1231)
     - 4ef5f86
     - detailed routing, third pass
     - not read
     - not read
     - not read
     - not read
     - 1,019 after the second pass
     - not read
     - mended_layout
   * - new machine, at most 24 loads a data net, late clock branches resized after global routing
     - 4618300
     - global routing
     - -77.7 (flow view, AXI outputs), core +10.8
     - -211.2
     - +11.5 ps (SS, flow view)
     - 0
     - not run
     - not read
     - mended_layout
   * - the same, routed and signed off, FAIL on one scan connection's hold
     - 4618300
     - signed off, FAIL (slack: hold -1.0 ps at FF; own checks pass, insertion 337.3 ps)
     - +5.7
     - 0.0
     - -1.0 ps (FF)
     - 0
     - 0
     - 7,913.4
     - mended_layout
   * - routed repair naming launching registers for hold, on the routed database of 4618300
     - b5f75e5
     - routed repair, stopped at its apply step
     - -1,351.8 (repair session)
     - -200,922.5
     - not read
     - 0
     - not run
     - not read
     - mended_layout
   * - routed repair slowing launching registers of unslowable hold paths, on the routed database of 4618300
     - 248c12a
     - signed off, PASS (own checks pass)
     - +5.7
     - 0.0
     - +5.2 ps (FF)
     - 0
     - 0
     - 7,913.4
     - mended_layout
   * - ECO on the signed-off database, flow of 8cf1cf0 with the routed repair of 1762fe8, stopped by hand in the fix round
     - 8cf1cf0 and 1762fe8, with the ECO's patches
     - routed repair, then the fix round's incremental detailed routing (stopped)
     - -156.3 (after the routed repair; -349.8 before)
     - -314.7
     - -8.45 ps (FF, fix round's first sessions)
     - 0
     - not run
     - not read
     - mended_layout
   * - ECO placement relaxation (c1ce6d8), global routing of the same cone copy in a session of our own
     - c1ce6d8, with the ECO's patches
     - global routing
     - +2.7 (clk group, global-routing parasitics)
     - not read
     - not read
     - 0
     - not run
     - not read
     - mended_layout
   * - ECO of c1ce6d8 on the signed-off database, clone with the signed-off frozen build folder
     - c1ce6d8, with the ECO's patches
     - ECO GDS, its whole sign-off (SIGNOFF PASS, 29 passed), own checks (all pass) and hand-off views
     - +6.3
     - 0
     - +5.3 ps (FF)
     - 0
     - 0 judged
     - 8,041.3
     - mended_layout
   * - make signoff of 608538a from an empty build folder: frozen block and ECO, then hand-off views
     - 608538a, and with the ECO's patches
     - GDS of both, both whole sign-offs (SIGNOFF PASS, 28 and 29 passed), own checks of both (all pass), hand-off views
     - frozen +5.7; ECO +6.3
     - 0
     - frozen +5.2 ps, ECO +5.3 ps (FF)
     - 0
     - 0 judged
     - frozen 7,913.4, ECO 8,041.3
     - mended_layout

Open points
-----------

- By the synthesis count alone, five banks (49,762 cells) lie nearer the specification's 50,000 than
  four (48,576). We build four, for the reasons in the bank count record.
- The mutant check leaves three survivors on the mended RTL. Mutant 102 (the early-count compare of
  process 20 with ``EARLY_COUNT`` at 0) would act only at a received count of 31, and no input that
  the interface allows takes a count above 15. Mutant 15 forces an event counter's clock gate open,
  and mutant 90 holds one process's write-back flag set. Both change only power or the state
  SRAM's activity, since a counter now adds its events, zero included, at every edge it sees, and
  a write-back now takes only cycles that no other request wants (record "Layout of the mended
  design"). Mutant 13 (the drain arbiter's reset value) is caught by the drain run, which checks
  the first drain after reset against the round-robin order.
- Line coverage is 99.73% and branch coverage 98.90%: the event counters' saturation for two
  events at 0xFFFE is not reached by any run.
