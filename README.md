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

The picture is the frozen block's final database from the release run (record "Release run 1.0"
in runs/), drawn by scripts/layout_picture.py (`make picture`). Standard cells are coloured by the
top-level unit in their instance name: ingest front (u_front) orange, lane columns 0 to 3
(g_column[0] to g_column[3]) dark blue, light blue, teal and violet, process control (u_control)
green, output FIFO (u_output_fifo) yellow, registers and AXI slave (u_registers, u_axi_slave) brown.
Only the registers keep a hierarchical name after synthesis, so the combinational cells, buffers and
clock tree cells are light grey. The 18 SRAM macros are dark grey, the clock nets red (wider between
clock buffers and gates than from leaf buffers to registers), and the pins black ticks outside the
die edge: ingest on the west, drain and decoder result on the east, AXI, occasion and test on the
south. Signal wires, power straps, fillers and taps are left out.

## Release 1.0

Release 1.0 is commit e8cb61a. Its figures come from one run, the release run: `make signoff
THREADS=12 SIGNOFF_ARGS=--record` on a clean checkout of e8cb61a with an empty build folder
(281 minutes), which built the frozen block from the RTL to GDS, signed it off and ran its own
checks, built the ECO on the frozen block's final database, and signed off the ECO and ran its own
checks; `make handoff-views` and `make eco-handoff`, the two parts of `make handoff`, then wrote the
views of both from the same folder. The run was made without
`--release`, because signoff/pending holds one row, the own clock slew miss below.

| Configuration | `signoff` command | Own checks | Verdict |
|---|---|---|---|
| Frozen block (signoff/harq_combiner.toml) | SIGNOFF PASS, 28 passed | all pass except clock slew: 63.6 ps at SS at clkbuf_leaf_25_clk/A, limit 60 ps | **not signed off**: one listed miss |
| ECO, repetition weighting (signoff/harq_combiner_eco.toml) | SIGNOFF PASS, 29 passed | all pass | signed off |

The frozen block's miss is the project's own clock slew check at every corner: 63.6 ps at SS (61.8
ps TT, 62.8 ps FF) at clkbuf_leaf_25_clk/A, limit 60 ps, set by the wire from one branch buffer to
three far leaf buffers. Three attempts were made: a repeater (sign-off run 6), a second
strong-buffer pass (run 7) and twice the width and spacing on the 54 clock nets longer than 30 um
(run 8, whose detailed routing could not clear the Rect Only violations that the wide wires leave
on M4 and M5, so it was stopped). The miss stands under its own row in signoff/pending. The ECO
routes every net again, and the same pin reads 59.1 ps there; that comes from the router, not from a
change to the tree, and is not counted as a fix of the frozen block.

Every figure in the table is from the release run (record "Release run 1.0" in runs/); the part of
the run that measured it is named in brackets. The release run rebuilt sign-off run 9's frozen
databases and ECO run 2's ECO databases byte for byte, and its sign-off reports and own checks give
the same figures, so the worst paths and pins named in those two records hold for it.

| Target (specification) | Limit | Frozen block | ECO |
|---|---|---|---|
| Clock | 888.9 ps | setup +7.5 ps at SS, AXI ready outputs +20.8 ps (sign-off) | setup +6.3 ps at SS, AXI ready outputs +21.3 ps (sign-off) |
| Hold | no violation at any corner | +2.8 ps at FF, +7.7 ps at SS and TT (sign-off) | +1.9 ps at FF, +9.0 ps at TT, +17.0 ps at SS (sign-off) |
| Throughput | 1000 beats per 1000 cycles | 1000 (sign-off, bench run `workload`) | 1000 (sign-off, bench run `workload`) |
| Latency, ingest port to accumulator write | at most 9 cycles | 8 cycles (latency script) | 8 cycles (latency script) |
| Cells | about 50,000 and 18 SRAM macros | 48,086 at synthesis, 55,338 standard cells routed without taps and fill, 18 macros (sign-off, design figures) | 49,472 at synthesis, 56,576 routed, 18 macros (sign-off, design figures) |
| Starting utilisation | 53% | 53.04% at floorplan, 57.66% routed (floorplan report, design figures) | outline kept, 58.26% routed (design figures) |
| Outline | 1.5:1, die area goal at most 22,954 um2 | die 185.49 x 123.66 um (1.5000), 22,938 um2 (sign-off) | the same (sign-off, frozen check) |
| SLVT share | at most 28% of cells | 16.67% (design figures) | 16.79% (design figures) |
| Clock uncertainty, OCV | 27 ps setup, 8 ps hold, 5% | applied in every timing run (constraints) | the same constraints |
| Insertion delay | 350 ps (420 through the divider) | 341.7 ps at SS (axi_clk 324.4 ps), 271.9 ps at TT (clock script) | 340.1 ps at SS (axi_clk 325.6 ps), 270.2 ps at TT (clock script) |
| Skew | 80 ps | 63.6 ps (clk), 3.3 ps (axi_clk) at SS (clock script) | 61.9 ps (clk), 4.0 ps (axi_clk) at SS (clock script) |
| Clock slew | 60 ps (SDC, clock path) | **63.6 ps** at one pin at SS, 61.8 ps at TT, 62.8 ps at FF (clock script): the listed miss | 59.1 ps at SS, 57.3 ps at TT, 58.2 ps at FF, at the same pin (clock script) |
| Data slew | 320 ps (library) | worst 314.5 ps, no pin over (sign-off) | worst 309.7 ps, no pin over (sign-off) |
| Static IR drop | at most 3% per rail | 1.95% VDD, 2.10% VSS (sign-off; estimates: the SRAM power is the specification's figure) | 1.95% VDD, 2.10% VSS (sign-off) |
| Power | | 171.77 mW (sign-off) | 173.08 mW (sign-off) |
| Scan | 16 chains | 16 chains shift through (scan shift) | 16 chains with the 18 new flops shift through (scan shift) |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed (clock nets M4 to M7), supply pins on M9 (sign-off) | the same (sign-off) |
| Size of the change | | | 1,437 cells added, 199 removed, 22 resized, none moved, 37,229 nets rerouted (sign-off, frozen check) |

The frozen outline, from the frozen RTL's measured area (6,823.4 um2 of cells and 4,643.8 um2 of
macros) at 53%, is a die of 185.49 x 123.66 um (22,937.7 um2, 1.5:1) around a core of 181.17 x
119.34 um (53.04%). RTL freeze is at 778ba4c. The late ECO (repetition weighting, specification
section "Repetition weighting", design review rows 23 to 28) is built on the frozen block's final
database by `make eco-gds`; its patches are in eco/.

### Closed

- Both configurations pass the `signoff` command: SIGNOFF PASS for harq_combiner and
  harq_combiner_eco in the release run.
- The ECO passes every own check, and keeps the frozen pins, pin order, outline, placement and
  clock tree (the sign-off's frozen check, 7 of 7).
- The frozen block passes every own check but clock slew.

### Open

- The frozen block's clock slew miss above. A fourth attempt, at its cause, clears it on a routed
  database (section "After release 1.0"); it is not yet in a release.
- Four banks are built although five come nearer 50,000 cells by the synthesis count alone (44,012,
  48,576 and 49,762 cells at three, four and five banks); four give the 18 macros of the
  specification and the nearer count as placed.
- The mutant check leaves one survivor (mutant 102), an early-count compare that only a received
  count of 31 reaches, which no input that the interface allows gives.
- Release 1.0's routed repair (flow/route_repair*.tcl, flow/common.tcl) had three weaknesses,
  found in ECO run 2: its hold step looked cells up by the timing tool's names, which find no cell
  with a hierarchical name; its slew list kept input pins only; and it read the slew report without
  `-no_line_splits`. They are corrected after release 1.0 (section "After release 1.0"), and
  release 1.0's databases were built without the corrections.
- The ECO fix round's branch with delay buffers and incremental routing has not completed a run:
  its one trial stopped in the third detailed routing pass with DRT-1231 on an untouched pin (ECO
  run 2). The release run, like ECO run 2, needed only threshold-voltage swaps.
- The ECO's hold margin at FF is +1.9 ps; the sign-off judges no margin.
- The hand-off views were not read into a chip-level run.

## After release 1.0

These changes have landed since release 1.0 and go into release 1.1, which is declared only from
one `make signoff` of a clean checkout with an empty build folder. Until then release 1.0 and its
figures stand.

- Clock tree: an inner clock net with loads beside its driver and loads more than 45 um away that
  slew over the tree's 45 ps target gives the far loads a copy of its driver on the same input
  (flow/clock_tree.tcl, section FAR LOADS). This is the fourth attempt at the clock slew miss, made
  at its cause: six macro-branch buffers hung on clkbuf_2_2__f_clk in front of its three far leaves
  (record "Clock slew at its cause"). Sign-off run 10 routed it: no clock pin over 60 ps at any
  corner (worst 53.1 ps at SS), insertion 341.5 ps, skew 61.8 ps, but a second split net cost an
  input path its setup (-7.6 ps), so the split is now made only for slow far loads (record
  "Sign-off run 10"). Sign-off run 11 routed that: every clock pin under 60 ps at every corner and
  mode (worst 52.7 ps at SS, 48.9 ps at TT, 49.7 ps at FF), insertion 344.0 ps, skew 62.2 ps, setup
  +7.3 ps, but a scan input path missed hold at FF by 4.9 ps (5.2 ps in shift mode). The shift-mode
  hold repair of port paths after the tree now keeps a 20 ps margin (record "Sign-off run 11"); no
  routed run has carried that yet. Runs 10 and 11 were read with the own clock script and OpenSTA
  sessions on the flow's extraction; the `signoff` command was not run on either.
- The routed repair maps the timing tool's cells to the database's, takes output pins into its
  slew list, reads the slew report with `-no_line_splits` and stops on a line it cannot read.
- The hand-off SDC is written for each mode and corner with plain port delays and is read alone
  in OpenSTA (section Hand-off views below, doc/integration.rst).
- The ECO fix round's report gives the stage's run time (2,104 s when its stage was repeated on
  release 1.0's ECO database at three threads, with the same result); it printed 0 s before.
- The layout picture is drawn by scripts/layout_picture.py.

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
| `make gds` | the whole flow to `build/flow/6_final.odb` and `6_final.gds`, with the routed timing repair (threshold-voltage swaps on the routed database) as stage 5_3 (flow/route_repair.sh); 146 minutes in sign-off run 9 and 117 in the release run, at 12 threads on this machine |
| `make bench` | the testbench on the RTL under `signoff` |
| `make model` | the two Murphi models (outside CI) |
| `make handoff` | the hand-off views of the frozen block and of the ECO from their final databases and GDS into build/handoff/harq_combiner and build/handoff/harq_combiner_eco: GDS, two netlists, LEF abstract, Liberty views at SS, TT and FF for each mode, SPEF for each corner, SDC for each mode and corner and the pin file (doc/integration.rst); `make handoff-views` and `make eco-handoff` build one of them |
| `make eco-sources`, `make eco-model-tests` | a copy of the sources with the ECO's patches applied under build/eco/src, and the patched model's tests |
| `make eco-gds` | the ECO on the frozen block's final database (which `make gds` must have built) into build/eco/flow: synthesis of the patched sources, the changed cones copied into the routed database, the new cells placed with every frozen cell locked, the new flops stitched, repair, every net routed again, the frozen flow's routed repair, a routed fix round (stage 5_2_fix, eco/fix_round.sh: slower threshold voltages at hold endpoints within 5 ps at FF, faster ones for drivers within 20 ps of a slew limit, judged on the sign-off's extraction one corner and mode a session; delay buffers and incremental routing only for an endpoint that would still miss), finish and the GDS |
| `make eco-signoff`, `make eco-own-checks` | the `signoff` run of the ECO (signoff/harq_combiner_eco.toml) and the own checks on its sources, database and parasitics |
| `make signoff` | the frozen flow to GDS; then its `signoff` run and own checks (`make own-checks`) on three cores beside the ECO's flow to GDS on THREADS (log in build/eco/gds.log); then the ECO's `signoff` run and own checks; `SIGNOFF_ARGS=--record` renews both rows of runs/signoff.csv; 281 minutes at `THREADS=12` in the release run; it fails while the frozen block's clock slew miss stands |

`build/` is the working folder and is never committed.
