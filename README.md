# Apeldoorn-HARQ combiner slice

This repository holds one slice of the NR PUSCH repetition HARQ combiner: a flat ASAP7 block that
soft-combines PUSCH and configured-grant repetitions ahead of the LDPC decoder, at 1.125 GHz
(888.9 ps). Beats of 32 six-bit LLRs enter on the west edge, are rotated to their circular-buffer
lanes and added with saturation into eight-bit accumulators held in 16 register-file macros (four
banks of four lane columns). Each process's region is drained to the decoder on the east edge once it
has its repetitions, and the decoder's CRC result can cancel it. Process state and the configured-grant
occasion map sit in two single-port SRAMs, and software reaches the block over AXI4-Lite at half the
core clock.

![Routed layout](runs/layout.png)

The picture is the frozen block's final database from the layout run of 4618300, after the routed repair of 248c12a, at the frozen
outline (record "Layout of the mended design" in runs/), drawn by
scripts/layout_picture.py (`make picture`). Standard cells are coloured by the
top-level unit in their instance name: ingest front (u_front) orange, lane columns 0 to 3
(g_column[0] to g_column[3]) dark blue, light blue, teal and violet, process control (u_control)
green, output FIFO (u_output_fifo) yellow, registers and AXI slave (u_registers, u_axi_slave) brown.
Only the registers keep a hierarchical name after synthesis, so the combinational cells, buffers and
clock tree cells are light grey. The 18 SRAM macros are dark grey, the clock nets red (wider between
clock buffers and gates than from leaf buffers to registers), and the pins black ticks outside the
die edge: ingest on the west, drain and decoder result on the east, AXI, occasion and test on the
south. Signal wires, power straps, fillers and taps are left out.

## State of main

The head of main is not a release. Release 1.1 (bc099e1) is the last release and stays buildable
from its commit; its figures are in the next section. Main holds release 1.1's block with two
later changes:

- SRAM clock gating, the work of release 1.2. Each of the 34 macro clock pins has its own clock
  gate (ICGx8DC_ASAP7_75t_SL beside its pin), enabled by the access enable that the macro samples
  at that edge. The 34 pins drew 102.99 mW of release 1.1's 171.79 mW on the workload run (record
  "Power breakdown of release 1.1") and draw 24.08 mW gated. Both sign-off configurations carry
  release 1.2's goals on `power_mw` (at most 137.4 mW frozen and 138.5 mW for the ECO).
- Three mends (record "Layout of the mended design"). The state SRAM port lets only a waiting arm,
  drain start or PROC_STATE read take the cycle after a context read, so one-beat repetitions run
  at one beat a cycle. REFUSED_ARMS counts both refusals when an occasion and a PROC_CMD arm are
  refused in one cycle. Both mode constraint files derate the macros' setup and hold checks by
  10%, to 55 ps. The testbench runs `ingest_rate` and `refusals` fail on the RTL before the mends
  and pass after them.

Both configurations of main are signed off. `make signoff THREADS=12 SIGNOFF_ARGS=--record` on a
fresh clone of 608538a with an empty build folder (after `make gds THREADS=10` had built it through
detailed placement; 215 minutes in all; record "Layout of the mended design", section "Both
configurations from an empty folder at 608538a") gave, with the lock check included:

| Configuration | `signoff` command | Own checks |
|---|---|---|
| Frozen block (signoff/harq_combiner.toml) | SIGNOFF PASS, 28 passed | all pass |
| ECO, repetition weighting (signoff/harq_combiner_eco.toml) | SIGNOFF PASS, 29 passed | all pass |

`make handoff-views THREADS=1` and `make eco-handoff THREADS=1` then wrote the hand-off views of
both from the same folder, and each hand-off SDC read alone in OpenSTA gave its mode file's worst
setup and hold at SS, TT and FF (to 0.01 ps). signoff/pending is empty, and runs/signoff.csv holds
the figures of both configurations.

That run rebuilt exactly the layouts that had been signed off before it: the frozen block of the
layout run of 4618300 after the routed repair of 248c12a, and the ECO run of c1ce6d8 on it. Their
final DEF files are equal byte for byte, `strmcmp` finds their GDS files equal, and the sign-off
figures are the same. How those layouts were reached:

- The layout run of 4618300 built the frozen block from the mended RTL and constraints. Its
  sign-off missed hold by 1.0 ps at FF on one scan connection through two hold buffers already at
  RVT, which the routed repair could not slow. The routed repair of 248c12a names the launching
  register of such a path and takes it to RVT (section "Hold on scan connections: run of
  248c12a"). The routed repair's report sums its setup figures from the worst path to each
  endpoint since 1762fe8, because OpenSTA's incremental worst slack had printed -1,351.7 ps after
  the swaps where every endpoint met.
- The ECO copies the changed cones into the frozen block's final database, places the new cells
  with the relaxation of c1ce6d8, routes every net again, and needed only 23 threshold-voltage
  swaps in the routed repair and none in the fix round (sections "ECO on the signed-off database").

Figures of main, from the run of 608538a above (the part of the run that measured each is in
brackets):

| Target (specification) | Limit | Frozen block | ECO |
|---|---|---|---|
| Clock | 888.9 ps | setup +5.7 ps at SS, +38.6 ps at TT (sign-off) | setup +6.3 ps at SS, +36.7 ps at TT (sign-off) |
| Hold | no violation at any corner | +5.2 ps at FF (func and shift), +11.4 ps at TT, +13.2 ps at SS (sign-off) | +5.3 ps at FF, +11.3 ps at TT, +17.9 ps at SS (sign-off) |
| Throughput | 1000 beats per 1000 cycles | 1000 (sign-off, bench run `workload`); one-beat repetitions 400 beats in 400 cycles (bench run `ingest_rate`) | 1000 (sign-off, bench run `workload`) |
| Latency, ingest port to accumulator write | at most 9 cycles | 8 cycles (latency script) | 8 cycles (latency script) |
| Cells | about 50,000 and 18 SRAM macros | 48,359 at synthesis, 58,410 placed and routed, 18 macros (sign-off, design figures) | 49,714 at synthesis, 59,618 placed and routed, 18 macros (sign-off, design figures) |
| Starting utilisation | 53% | 53.31% at floorplan, 58.62% routed (floorplan report, design figures) | outline kept, 59.21% routed (design figures) |
| Outline | 1.5:1, die area goal at most 22,954 um2 | die 185.49 x 123.66 um, 22,938 um2 (sign-off) | the same (sign-off, frozen check) |
| SLVT share | at most 28% of cells | 15.80% (design figures) | 16.02% (design figures) |
| Insertion delay | 350 ps (420 through the divider) | 337.3 ps at SS (`g_column[3]` bank 2 write-address register), 265.4 ps at TT; axi_clk 317.8 ps (clock script) | 336.5 ps at SS (`u_control.process_received[49]_reg`), 264.5 ps at TT; axi_clk 320.9 ps (clock script) |
| Skew | 80 ps | 58.9 ps (clk), 3.1 ps (axi_clk) at SS (clock script) | 58.4 ps (clk), 3.1 ps (axi_clk) at SS (clock script) |
| Clock slew | 60 ps (SDC, clock path) | 50.9 ps at SS, 46.3 ps at TT, 45.0 ps at FF, no pin over; 34 of 34 macro clock pins on their gate (clock script) | 59.3 ps at SS, 56.4 ps at TT, 57.1 ps at FF, no pin over; 34 of 34 macro clock pins on their gate (clock script) |
| Data slew | 320 ps (library) | no pin over (sign-off) | worst 295.3 ps, no pin over (sign-off) |
| Static IR drop | at most 3% per rail | 1.05% on the worse rail, 7.37 mV (sign-off; estimates: the SRAM power is the specification's figure) | 1.23% VDD, 0.88% VSS, 8.63 mV (sign-off; estimates, as for the frozen block) |
| Power | 137.4 mW frozen, 138.5 mW ECO (release 1.2 goals) | 93.25 mW on the workload run (sign-off) | 94.73 mW on the workload run (sign-off) |
| Scan | 16 chains | 16 chains shift through (scan shift) | 16 chains with the 18 new flops shift through (scan shift) |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed (sign-off) | M2 to M7 routed (sign-off) |
| Size of the change | | | 1,416 cells added, 208 removed, 23 resized, none moved, 40,098 nets rerouted (sign-off, frozen check) |

The flow changes that took the two misses of the run of 00b65d3 before detailed routing:

- The flow constraints keep a data net to at most 24 loads, so the design repairs split a net
  like net3822 (176 loads behind one buffer, 376 ps at SS routed, where placement and global
  routing estimated it inside the limit). No data net has more than 24 loads after placement.
- After global routing, a session of its own (flow/late_branches.tcl) times the clock branches on
  global-routing parasitics and resizes the buffer levels below each clock gate whose registers
  arrive after 340 ps (the 350 ps limit less a 10 ps margin). In the run of 4618300 it resized
  149 buffers under 42 gates; the own clock script read 355.1 ps on global-routing parasitics and
  337.3 ps on the sign-off's routed parasitics.

The clock steps changed on the way (record "Layout of the mended design", section "Clock slew
at the frozen outline"): a register-tree clock gate with a slow edge takes the stronger gate, a
leaf buffer that a macro separates from its registers moves to their centre, and after the
design repair on global-routing parasitics a clock buffer whose loads read over 55 ps gets a
copy for its slow loads.

The ECO placement changed too (c1ce6d8): after the spreading, each new cell moves in six rounds
to the mean of its nets' centres, or to the nearest bin with room to it. Without that, the first
ECO run on the signed-off database left one weighted LLR of column 2 crossing 35 um four times,
and setup at -156.3 ps after the routed repair.

The stage 5_4 "fixes on the routed database" (`make route-fixes`, flow/route_fixes.tcl) is kept
in the tree outside `make gds` and CI: it runs at 4ef5f86 and later on a routed database of this
flow, and its one run, on the routed database of 00b65d3, stopped in detailed routing. The
new layout no longer needs it.

Still open:

- `signoff run --release` has not been run, and main is not tagged as a release.
- The equivalence of the patched RTL to the ECO netlist is not a full proof: the sign-off's rtl
  check passed with 190 of its 27,492 compare points resting on 20,000 random cycles.
- The ECO's worst clock pin (`clkbuf_4_5__f_g_column[3].u_column.rd_clk/A`, on a net that the ECO
  routes again) is 0.7 ps under the 60 ps limit at SS (59.3 ps), the thinnest margin of any
  figure.
- The ECO fix round's branch with delay buffers and incremental routing has still not completed a
  run: the first ECO run on the signed-off database was stopped by hand in it, and the signed-off
  ECO run did not need it.
- The mutant check leaves three survivors (15, 90 and 102) and coverage is 99.73% of lines and
  98.90% of branches (runs/runs.rst, Open points).
- flow/global_route.tcl and flow/clock_tree.tcl each compute a centre of pins with the same six
  lines; flow/late_branches.tcl repeats flow/route_fixes.tcl's branch procedures (the latter is
  kept as it ran) and flow/clock_tree.tcl's latest-arrival procedure. They were left as they are,
  since moving them into flow/common.tcl would change every stage's inputs.
- flow/route_fixes.tcl retries a DRT-1231 stop by reading the pin's name from the error message,
  which holds only "DRT-1231"; that retry cannot match and has never run.
- The hand-off views were not read into a chip-level run.

## Release 1.1

Release 1.1 is commit bc099e1. Its figures come from one run, the release run of release 1.1:
`make signoff THREADS=12 SIGNOFF_ARGS=--record` on a clean checkout of bc099e1 with an empty build
folder (292 minutes), which built the frozen block from the RTL to GDS, signed it off and ran its
own checks, built the ECO again by its own scripts on the frozen block's new final database, and
signed off the ECO and ran its own checks. `make handoff-views` and `make eco-handoff`, the two
parts of `make handoff`, then wrote the views of both from the same folder and read each hand-off
SDC alone in OpenSTA. The run was made without `--release`, because signoff/pending held one row
when it began, release 1.0's clock slew miss; that row is now removed. The RTL is frozen at
778ba4c, as in release 1.0.

| Configuration | `signoff` command | Own checks | Verdict |
|---|---|---|---|
| Frozen block (signoff/harq_combiner.toml) | SIGNOFF PASS, 27 passed | all pass at every corner and mode; clock slew worst 51.4 ps at SS | signed off |
| ECO, repetition weighting (signoff/harq_combiner_eco.toml) | SIGNOFF PASS, 28 passed | all pass at every corner and mode; clock slew worst 59.2 ps at FF | signed off |

Release 1.0's clock slew miss is cleared: the pin that set it, clkbuf_leaf_25_clk/A, went from
63.6 ps to 22.2 ps at SS (16.8 ps at FF; OpenSTA on the hand-off views), and the worst clock pin of the block is now 51.4 ps at SS,
48.9 ps at TT and 49.7 ps at FF, against 60 ps. The lock check of both runs was not applicable,
because the checkout lay under /var/cache without the locked limits beside it; `signoff run
--only lock` on the same commit in the work tree, where they are, passed for both configurations.

Every figure in the table below is from the release run of release 1.1 (record "Release run 1.1"
in runs/); the part of the run that measured it is named in brackets.

| Target (specification) | Limit | Frozen block | ECO |
|---|---|---|---|
| Clock | 888.9 ps | setup +10.2 ps at SS, AXI ready outputs +21.0 ps (sign-off) | setup +7.5 ps at SS, AXI ready outputs +21.6 ps (sign-off) |
| Hold | no violation at any corner | +3.3 ps at FF, +13.7 ps at TT, +21.9 ps at SS (sign-off) | +3.2 ps at FF, +14.2 ps at TT, +24.1 ps at SS (sign-off) |
| Throughput | 1000 beats per 1000 cycles | 1000 (sign-off, bench run `workload`) | 1000 (sign-off, bench run `workload`) |
| Latency, ingest port to accumulator write | at most 9 cycles | 8 cycles (latency script) | 8 cycles (latency script) |
| Cells | about 50,000 and 18 SRAM macros | 48,086 at synthesis, 55,540 standard cells routed without taps and fill, 18 macros (sign-off, design figures) | 49,472 at synthesis, 56,779 routed, 18 macros (sign-off, design figures) |
| Starting utilisation | 53% | 53.04% at floorplan, 57.73% routed (floorplan report, design figures) | outline kept, 58.33% routed (design figures) |
| Outline | 1.5:1, die area goal at most 22,954 um2 | die 185.49 x 123.66 um (1.5000), 22,938 um2 (sign-off) | the same (sign-off, frozen check) |
| SLVT share | at most 28% of cells | 16.68% (design figures) | 16.79% (design figures) |
| Clock uncertainty, OCV | 27 ps setup, 8 ps hold, 5% | applied in every timing run (constraints) | the same constraints |
| Insertion delay | 350 ps (420 through the divider) | 340.6 ps at SS (axi_clk 323.9 ps), 268.3 ps at TT (clock script) | 341.1 ps at SS (axi_clk 325.5 ps), 269.3 ps at TT (clock script) |
| Skew | 80 ps | 60.2 ps (clk), 3.5 ps (axi_clk) at SS (clock script) | 62.8 ps (clk), 3.4 ps (axi_clk) at SS (clock script) |
| Clock slew | 60 ps (SDC, clock path) | 51.4 ps at SS, 48.9 ps at TT, 49.7 ps at FF, no pin over (clock script) | 59.1 ps at SS, 57.5 ps at TT, 59.2 ps at FF, no pin over (clock script) |
| Data slew | 320 ps (library) | worst 292.9 ps, no pin over (sign-off) | worst 296.1 ps, no pin over (sign-off) |
| Static IR drop | at most 3% per rail | 1.95% VDD, 2.10% VSS (sign-off; estimates: the SRAM power is the specification's figure) | 1.95% VDD, 2.10% VSS (sign-off) |
| Power | | 171.79 mW (sign-off) | 173.12 mW (sign-off) |
| Scan | 16 chains | 16 chains shift through (scan shift) | 16 chains with the 18 new flops shift through (scan shift) |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed, supply pins on M9 (sign-off) | the same (sign-off) |
| Size of the change | | | 1,435 cells added, 196 removed, 46 resized, none moved, 37,873 nets rerouted (sign-off, frozen check) |

The frozen outline, from the frozen RTL's measured area (6,823.4 um2 of cells and 4,643.8 um2 of
macros) at 53%, is a die of 185.49 x 123.66 um (22,937.7 um2, 1.5:1) around a core of 181.17 x
119.34 um (53.04%). The late ECO (repetition weighting, specification section "Repetition
weighting", design review rows 23 to 28) is built on the frozen block's final database by `make
eco-gds`; its patches are in eco/.

### Changes from release 1.0

- Clock slew, a fourth attempt, at its cause. Release 1.0's miss came from one net: the branch
  buffer clkbuf_2_2__f_clk drove six macro-branch buffers beside it and three leaf buffers 50 to
  63 um east (record "Clock slew at its cause"). An inner clock net whose loads more than 45 um
  away slew over the tree's 45 ps target now gives those far loads a copy of its driver on the
  same input (flow/clock_tree.tcl, section FAR LOADS). In the release run that was the one net of
  release 1.0, whose far leaves went from 50.1 to 51.2 ps to 19.7 to 20.4 ps on placement
  estimates. The shift-mode hold session after the tree repairs port paths to a 20 ps margin,
  since sign-off run 11 found a scan input 4.9 ps short of hold at FF under the changed tree
  (records "Sign-off run 10" and "Sign-off run 11"); the release run meets hold with +3.3 ps at FF.
- The hand-off SDC is written for each mode and corner from the final database, with the port
  delays as plain figures resolved against this layout's clock arrivals, propagated clocks and no
  flow variable, and is read alone in OpenSTA with the hand-off netlist, SPEF and libraries
  (section Hand-off views below, doc/integration.rst). In the release run the stand-alone reads
  match the sign-off's worst setup and hold to 0.006 ps in both modes at SS, TT and FF.
- The routed repair (flow/route_repair*.tcl, flow/common.tcl) maps the timing tool's cells to the
  database's, so a cell with a hierarchical name can be a hold candidate; takes output pins into its
  slew list; reads the slew report with `-no_line_splits`; and stops on a line it cannot read. In
  the release run's frozen flow all 25 of its slew drivers came from output pins; neither its frozen nor its ECO pass had a hold candidate with a hierarchical name (the hold step leaves out registers, macros and clock gates, the only cells that keep one), so the name mapping is not yet shown at work in a report.
- The ECO fix round's report gives the stage's real run time (1,702 s in the release run);
  release 1.0's printed 0 s.
- The layout picture is drawn by scripts/layout_picture.py: macros, standard cells coloured by
  top-level unit, clock nets and pins, without signal wires.

### Closed

- Both configurations pass the `signoff` command: SIGNOFF PASS for harq_combiner and
  harq_combiner_eco in the release run of release 1.1.
- Both pass every own check at every corner and mode; release 1.0's clock slew miss is cleared
  after four attempts, and its row is gone from signoff/pending.
- The ECO keeps the frozen pins, pin order, outline, placement and clock tree (the sign-off's
  frozen check, 7 of 7), and its size goals (1,435 of at most 1,600 cells added, none moved).
- The hand-off SDC reads alone in OpenSTA and gives the sign-off's worst setup and hold.

### Open

- Four banks are built although five come nearer 50,000 cells by the synthesis count alone (44,012,
  48,576 and 49,762 cells at three, four and five banks); four give the 18 macros of the
  specification and the nearer count as placed.
- The mutant check leaves one survivor (mutant 102), an early-count compare that only a received
  count of 31 reaches, which no input that the interface allows gives.
- The ECO fix round's branch with delay buffers and incremental routing has not completed a run:
  its one trial stopped in the third detailed routing pass with DRT-1231 on an untouched pin (ECO
  run 2). The release run of release 1.1, like release 1.0's, needed only threshold-voltage swaps
  (23 flops slowed for hold at FF).
- `signoff run --release` has not been run on release 1.1: signoff/pending held a row when the
  release run began.
- The ECO's worst clock pin, a column 2 write gate's buffer on a net that the ECO routes again,
  is 0.8 ps under the 60 ps limit at FF (59.2 ps), the thinnest margin of any own figure.
- The routed repair's mapping of timing names to cells has not met a hold candidate with a
  hierarchical name in a routed run, so no report shows it at work.
- The release run's lock check was not applicable, since its checkout had no locked limits beside
  it; the lock check passed for both configurations on the same commit in the work tree.
- The hand-off views were not read into a chip-level run.

## Release 1.0

Release 1.0 is commit e8cb61a and stays buildable from it. Its figures are in the record "Release
run 1.0" in runs/: SIGNOFF PASS for both configurations, and every own check passing except the
frozen block's clock slew, 63.6 ps at SS at clkbuf_leaf_25_clk/A against 60 ps, after three
attempts (a repeater in sign-off run 6, a second strong-buffer pass in run 7, wide clock wires in
run 8).

## Hand-off views

`make handoff` (after `make signoff`, or `make gds` and `make eco-gds`) writes the views of both
configurations into build/handoff/harq_combiner and build/handoff/harq_combiner_eco: GDS, two
netlists, LEF abstract, Liberty views at SS, TT and FF for each mode, SPEF for each corner, SDC for
each mode and corner and the pin file. The SDC files hold plain port delays, resolved from the mode
files in constraints/ against the layout's mean clock arrival, and need neither the sign-off's
helper nor the flow. `make handoff-views` and `make eco-handoff` build one of them, and each ends
with `make handoff-sta`, which reads every hand-off SDC into OpenSTA alone with the hand-off
netlist, SPEF and libraries and fails on any warning or on a figure that differs from the mode
file's. The views are described in doc/integration.rst and are never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file; SRAMs, clock gates and synchronisers behind wrappers |
| macros/ | behavioural models of the three SRAM macros |
| tb/ | self-checking top-level testbench, twelve runs |
| model/ | Python reference model, directed-case generator, Murphi protocol models |
| tests/ | directed cases written by the reference model (tests/cases) and tests of the model |
| constraints/ | SDC for the functional and scan-shift modes, and the flow's SDC |
| flow/ | synthesis, scan, floorplan, pin, macro, power-grid, placement, clock-tree, routing and finishing stages |
| scripts/ | content stamps for make, the floorplan and scan check, and the own checks: scan shift, four-state reset, latency, clock-tree figures, SLVT share and utilisation |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review, protocol models, integration notes |
| eco/ | the late ECO: patches of the RTL, reference model and testbench, its design description and its physical flow |
| runs/ | run table and records |

## Tools

The project needs the `signoff` command of this machine, which is its sign-off, and OpenROAD, Yosys
(with read_slang), KLayout (for the GDS), Icarus Verilog 12 or later (for the own checks),
Verilator 5, Rumur (Debian package `rumur`, for `make model` only) and pytest (Debian package
`python3-pytest`). The ASAP7 kit and its flow platform are read from `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: model tests (frozen and with the ECO patches), `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement and scan stitching, `signoff run --early` on that database, and the floorplan and scan check |
| `make place` | synthesis through detailed placement in build/flow |
| `make gds` | the whole flow to `build/flow/6_final.odb` and `6_final.gds`, with the routed timing repair (threshold-voltage swaps on the routed database) as stage 5_3 (flow/route_repair.sh); 130 minutes in the release run of release 1.1, at 12 threads; 100 minutes from an empty folder at 13 to 14 threads in the layout run of 4618300 |
| `make route-fixes` | stage 5_4 on the routed repair's database (flow/route_fixes.tcl, outside `make gds` and CI): data nets of over 24 slow loads split behind buffers and late clock branches resized, then incremental global and detailed routing; its one run, at 4ef5f86, stopped in detailed routing |
| `make bench` | the testbench on the RTL under `signoff` |
| `make model` | the two Murphi models (outside CI) |
| `make handoff` | the hand-off views of the frozen block and of the ECO from their final databases and GDS into build/handoff/harq_combiner and build/handoff/harq_combiner_eco: GDS, two netlists, LEF abstract, Liberty views at SS, TT and FF for each mode, SPEF for each corner, SDC for each mode and corner and the pin file (doc/integration.rst); `make handoff-views` and `make eco-handoff` build one of them |
| `make eco-sources`, `make eco-model-tests` | a copy of the sources with the ECO's patches applied under build/eco/src, and the patched model's tests |
| `make eco-gds` | the ECO on the frozen block's final database (which `make gds` must have built) into build/eco/flow: synthesis of the patched sources, the changed cones copied into the routed database, the new cells placed with every frozen cell locked, the new flops stitched, repair, every net routed again, the frozen flow's routed repair, a routed fix round (stage 5_2_fix, eco/fix_round.sh: slower threshold voltages at hold endpoints within 5 ps at FF, faster ones for drivers within 20 ps of a slew limit, judged on the sign-off's extraction one corner and mode a session; delay buffers and incremental routing only for an endpoint that would still miss), finish and the GDS; 108 minutes from the cone copy to the GDS at `THREADS=10` in the ECO run of c1ce6d8 |
| `make eco-signoff`, `make eco-own-checks` | the `signoff` run of the ECO (signoff/harq_combiner_eco.toml) and the own checks on its sources, database and parasitics |
| `make signoff` | the frozen flow to GDS; then its `signoff` run and own checks (`make own-checks`) on three cores beside the ECO's flow to GDS on THREADS (log in build/eco/gds.log); then the ECO's `signoff` run and own checks; `SIGNOFF_ARGS=--record` renews both rows of runs/signoff.csv; 292 minutes at `THREADS=12` in the release run of release 1.1, 215 minutes from an empty folder at 608538a (12 threads from the clock tree on) |

`build/` is the working folder and is never committed.
