The 1.5:1 die and the last misses at their causes
==================================================

Sign-off run 4 left three misses: one data pin over the slew limit in each corner, hold -0.99 ps in
shift mode at FF, and 60.5 ps of clock slew at one macro branch buffer. The outline was also held
at 1.5:1 on the core, so the die was 184.41 x 124.47 um (1.48:1). Run 5 tried a wider hold margin
in the routed repair. Run 6 is the first run of the flow at 6cb0726, made as ``make signoff
THREADS=12 SIGNOFF_ARGS=--record`` on a clean checkout of that commit with an empty build folder.

Run 5: a wider hold margin in the routed repair
-----------------------------------------------

Run 5 reran the routed repair of run 4's routed database with a hold margin of 10 ps in its fast
sessions in place of 3 ps (not committed). It slowed 18 cells in place of 3. ``signoff run --only
lock,slack,electrical`` on its final database read the same hold miss (-0.99 ps, axi_araddr[5] to
request_address[5]_reg/D) and the same two slew pins, so the margin was not kept.

What the misses were
--------------------

We read the three misses on run 5's final database in sessions of our own.

- **Extraction is not the gap.** The flow's extraction (rcx_patterns.rules, one process corner)
  writes a SPEF whose body equals the sign-off's byte for byte (``diff`` of both files from line
  20 on: no difference). The stage now also sets the platform's via resistances on the cut layers
  before it extracts, so that the equality does not rest on the database's contents.
- **Slew at _50444_/A.** The net is driven by the QN pin of
  ``g_column[1].u_column.g_bank[0].u_ram.write_mask[48]_reg`` (SDFHx1, LVT) at (95, 86) um. Its
  two loads are the next flop's scan input beside it and an inverter at (3, 117) um, 21.8 fF of
  wire across the block. Placement put the inverter by its own loads in the west and left the
  weak flop to drive the whole wire. Repair after global routing found no miss on the estimate.
  The routed repair did list the pin at the slow corner (331.7 ps), but a flop may not change its
  threshold voltage, so nothing was swapped. Its report line "0 drivers made faster" was read in
  run 4's record as "no pin found".
- **Slew at _57391_/C.** The pin is one of 80 loads of ``place2675`` (BUFx10, SLVT, 75 fF), a
  placement buffer whose net spreads over the touched-flag array. Its far pins reach 320 ps at
  FF. The driver is already the fastest flavour.
- **Hold in shift mode.** The routed repair's fast shift session read -12.0 ps on run 5's routed
  database before its swaps. Threshold-voltage swaps can slow a path by a few ps only, and no
  session before routing timed shift mode at all. The AXI registers are clocked through the test
  mux in shift mode, later than the mean arrival that the ports' zero minimum input delay counts
  from. Also, the kit's ICG clock arc holds only when ``ENA + !ENA * SE``. With SE tied to 1 in
  shift mode OpenSTA passes no rising edge, so every gated register (request_address among them)
  was unclocked in the flow's shift sessions, while the sign-off reads copies of the libraries
  without that condition.
- **Clock slew.** ``clkbuf_macro_2`` is a BUFx12 driving a register file's two clock pins (about
  50 fF). The SDC set no clock-path transition limit, so neither the tree builder nor repair
  worked to 60 ps.

Fixes in the flow at 6cb0726
----------------------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Fix
   * - die not 1.5:1
     - the floorplan takes the ratio on the die and picks, among even row counts whose die lies
       exactly on 1.5:1, the one nearest 53%: core 181.17 x 119.34 um (53.04%), die 185.49 x
       123.66 um (22,937.7 um2); check_floorplan.py holds the die's ratio and fails on the old die
       (``FAIL die aspect ratio: die is 184.410 x 124.470 um, ratio 1.4816, target 1.5 +- 0.0005``)
   * - slew estimates too close to the limit
     - repair_design with 20% slew and capacitance margin after the tree and after global routing
   * - gated registers unclocked in shift mode
     - every timing stage reads copies of the sequential libraries without the ICG condition, made
       by make from the kit's files under the build folder (synthesis keeps the kit's files)
   * - shift-mode hold never repaired before routing
     - a fast-corner shift-mode session after the tree repairs hold on paths from ports with 10 ps
       margin; register paths are excluded there, so no functional path gains delay
   * - routed repair blind to slew near the limit
     - the fast and slow sessions list drivers of input pins within 20 ps of the 320 ps limit and
       give them a faster threshold voltage where the cell allows it; the rest are reported
   * - no clock-path slew limit
     - ``set_max_transition 60 -clock_path`` in both modes' SDC, BUFx24 macro branch buffers, and a
       repeater halfway to the far loads of a strong buffer that still slews them over 55 ps; the
       own clock script reads its limit from the SDC
   * - two kinds of ECO under one name
     - the closure stage on the routed database is the routed timing repair (5_3_route_repair,
       flow/route_repair*); "ECO" now names only the late change

Run 6
-----

Run 6 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a clean checkout of 6cb0726 with an
empty build folder. It took 194 minutes, of which detailed routing took 122.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Floorplan (2_2)
     - die 185.49 x 123.66 um (1.5000), core 181.17 x 119.34 um, 53.04%
   * - Placement (3_place)
     - setup +1.9 ps with ideal clocks, 47,885 cells, 54.1%, no slew or capacitance miss
   * - Clock tree (4_1, 4_cts)
     - one repeater (3 far loads of clkbuf_2_0__f_clk_regs); on placement parasitics at SS:
       insertion 341.7 ps, skew 53.8 ps, clock slew at most 53.4 ps; shift-mode hold from ports at
       FF from +3.3 ps to +11.1 ps
   * - Global routing (5_1)
     - no overflow, 29.5% of the resources, 551,200 um; internal setup +10.5 ps
   * - Detailed routing (5_2)
     - violations 18,259, 2,795, 2,042, 64, 7, 7, 0 over seven passes, 122 minutes
   * - Routed repair (5_3)
     - setup at SS from -9.8 ps to -3.8 ps (axi_wready) by 9 faster cells; hold at FF read -2.0 ps
       (func) and -0.2 ps (shift) before one cell was slowed, and +1.8 ps after; no pin within
       20 ps of the slew limit

The sign-off ended SIGNOFF FAIL with 26 checks passed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed  (pending/slew/*: nothing fails under the row: remove the row)
   FAIL  slack        31 of 36 items passed
         output_setup/func/SS: -0.00407 ns, axi_awready_reg/QN to axi_wready; 2 of 257 endpoints miss
         hold/func/FF: -0.00535 ns, scan_in[12] to g_column[2].u_column.g_bank[3].u_ram.write_address[3]_reg/SI
         hold/shift/FF: -0.00542 ns, same path; hold/func/TT and hold/shift/TT: -0.000281 ns
   figures: die_area_um2=22938 cell_area_um2=7700.3 wire_length_um=4.5059e+05 power_mw=171.73
            setup_slack_ns=-0.00407 hold_slack_ns=-0.00542

Routing, DRC, LVS, IR drop, power, gate-level simulation, equivalence, crossings, bench, mutants and
coverage passed. The data slew misses of run 4 are gone (the electrical failure is only the pending
row written for them), and so is the shift-mode hold miss at axi_araddr[5].

Own checks on run 6's final database with the sign-off's parasitics: scan shift PASS through 16
chains, four-state reset PASS, latency 8 cycles (PASS), SLVT 16.81% of 55,249 cells, utilisation
57.63% routed. The clock script passed at TT and FF in both modes and failed at SS:

.. code-block:: text

   PASS clk insertion delay: 342.0 ps at u_output_fifo.entries[368]_reg/CLK, limit 350 ps
   PASS clk skew: 63.1 ps, limit 80 ps
   PASS axi_clk insertion delay: 320.7 ps, limit 420 ps
   FAIL clock slew: 63.6 ps at clkbuf_leaf_25_clk/A, limit 60 ps
     (also 62.5 ps at clkbuf_leaf_26_clk/A and 61.7 ps at clkbuf_leaf_27_clk/A)

Diagnosis after run 6
---------------------

- **Hold at a scan input.** The sign-off's port budgets count from a reference register whose clock
  arrival is nearest the mean, chosen when the SDC is read. The sign-off reads the parasitics first
  and picked ``g_column[2].u_column.ra_words[20]_reg`` (184.8 ps at FF). The flow's sessions read
  the SDC before any parasitics, so they pick another register, and they read this path 7 ps
  better in func mode (+1.8 ps) and 9 ps better in shift mode. This, not extraction, is the gap of
  a few picoseconds between the flow and the sign-off that runs 3 to 5 showed. The next flow reads
  or estimates the parasitics before it reads the SDC in every timing session.
- **AXI ready outputs.** axi_awready and axi_wready are launched by core registers that the tree
  keeps early. With the new outline the path reads -4.1 ps at SS. Multi-corner sessions before
  routing mix the generated AXI clock's latency between corners and read it at -90 ps, so repair
  before routing cannot judge it; the routed repair found no faster cell left on it. A
  single-corner setup session before routing, like the shift-mode hold session, is the next step.
- **Clock slew at three leaf buffers.** clkbuf_leaf_25 to 27 read under 54 ps on placement
  parasitics and 61.7 to 63.6 ps routed at SS, so routing lengthened their parent net more than the
  estimate allowed. The repeater threshold of 55 ps on placement parasitics is not margin enough.
  The next step is a threshold read on global-routing parasitics, or a repeater rule on net length.

The sign-off's pending rows now hold these three misses with their figures, and the row for data
slew is removed. ``signoff run --only lock,slack,electrical`` on run 6's database with the new rows
gave electrical PASS (13 of 13) and slack OPEN, with every failing item under a row.
