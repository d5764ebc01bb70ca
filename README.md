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

The picture is the routed database of sign-off runs 3 and 4, which share their routing (record "Grid,
clock tree 5 and the routed ECO" in runs/), drawn by flow/layout_image.tcl: lane
columns with mirrored macro pairs in the east, the ingest path in the west, the two single-port SRAMs
in the southwest.

## Status

The design is **not signed off**. The flow reaches GDS, and the whole `signoff` run 4 (record "Grid,
clock tree 5 and the routed ECO" in runs/) passed 25 checks. It failed on one pin over the slew limit
in each corner (electrical), a hold miss of 1.0 ps in shift mode (slack), and the pending row for IR
drop, which passed and has since been removed. These misses, and the one own target that is missed,
stand in signoff/pending. RTL freeze is declared at 778ba4c, the last RTL change. The frozen outline,
from that RTL's measured cell area (6,823.4 um2 of cells and 4,643.8 um2 of macros) at 53%, is core
180.09 x 120.15 um (21,637.8 um2) and die 184.41 x 124.47 um (22,953.5 um2).

Open points, with their records in runs/:

- Slew: _50444_/A reads 0.3317 ns at SS and _57391_/C 0.32 ns at FF, against 0.32 ns. The ECO stage
  changes the driver's threshold voltage only where its own session reads a miss, and it read none.
- Hold in shift mode at FF: -0.99 ps from axi_araddr[5] to request_address[5]_reg. The ECO's fast
  session read that path above its 3 ps margin.
- Clock slew is 60.5 ps at one macro branch buffer's output at SS (limit 60 ps).
- Four banks are built although five come nearer 50,000 cells by the synthesis count alone (44,012,
  48,576 and 49,762 cells at three, four and five banks); four give the 18 macros of the
  specification and the nearer count as placed.
- The mutant check leaves one survivor (mutant 102), an early-count compare that only a received
  count of 31 reaches, which no input that the interface allows gives.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock | 888.9 ps | setup +5.0 ps, TNS 0, every mode and corner | sign-off run 4 |
| Hold | no violation at any corner | -0.99 ps in shift mode at FF (one endpoint), met in func mode | sign-off run 4 |
| Throughput | 1000 beats per 1000 cycles | 1000 | sign-off run 4, bench run `workload` |
| Latency, ingest port to accumulator write | at most 9 cycles | 8 cycles | latency script, run 4 |
| Cells | about 50,000 and 18 SRAM macros | 48,086 at synthesis, 55,679 standard cells routed without taps and fill, 18 macros | sign-off run 4, design figures |
| Starting utilisation | 53% | 53.00% at floorplan, 57.76% routed | design figures, run 4 |
| Outline | 1.5:1 | core 180.09 x 120.15 um (1.499), die 184.41 x 124.47 um | sign-off run 4 |
| SLVT share | at most 28% of cells | 16.53% | design figures, run 4 |
| Clock uncertainty, OCV | 27 ps setup, 8 ps hold, 5% | applied in every timing run | constraints |
| Insertion delay | 350 ps (420 through the divider) | 343.2 ps at SS (axi_clk 323.9 ps) | clock script, run 4 parasitics |
| Skew | 80 ps | 65.7 ps (clk), 3.7 ps (axi_clk) at SS | clock script, run 4 parasitics |
| Clock slew | 60 ps | 60.5 ps at one pin at SS, at most 48.5 ps at TT and FF | clock script, run 4 parasitics |
| Static IR drop | at most 3% per rail | 1.95% VDD, 2.10% VSS | sign-off run 4 |
| Power | | 171.59 mW | sign-off run 4 |
| Scan | 16 chains | 16 chains of 511 to 512 flops shift through | scan shift, run 4 |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed (clock nets M4 to M7), supply pins on M9 | sign-off run 4 |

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
| doc/ | specification, interface, design review, protocol models |
| runs/ | run table and records |

## Tools

The project needs the `signoff` command of this machine, which is its sign-off, and OpenROAD, Yosys
(with read_slang), KLayout (for the GDS), Icarus Verilog 12 or later (for the own checks),
Verilator 5, Rumur (Debian package `rumur`, for `make model` only) and pytest (Debian package
`python3-pytest`). The ASAP7 kit and its flow platform are read from `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement and scan stitching, `signoff run --early` on that database, and the floorplan and scan check |
| `make place` | synthesis through detailed placement in build/flow |
| `make gds` | the whole flow to `build/flow/6_final.odb` and `6_final.gds`, with the threshold-voltage ECO on the routed database as stage 5_3 (flow/eco.sh) (about three hours on this machine) |
| `make bench` | the testbench on the RTL under `signoff` |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | the flow to GDS, the whole `signoff` run and the own checks (`make own-checks`); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |

`build/` is the working folder and is never committed.
