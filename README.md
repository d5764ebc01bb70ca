# Apeldoorn-HARQ combiner slice

This repository holds one slice of the NR PUSCH repetition HARQ combiner: a flat ASAP7 block that
soft-combines PUSCH and configured-grant repetitions ahead of the LDPC decoder, at 1.125 GHz
(888.9 ps). Beats of 32 six-bit LLRs enter on the west edge, are rotated to their circular-buffer
lanes and added with saturation into eight-bit accumulators held in 16 register-file macros (four
banks of four lane columns). Each process's region is drained to the decoder on the east edge once it
has its repetitions, and the decoder's CRC result can cancel it. Process state and the configured-grant
occasion map sit in two single-port SRAMs, and software reaches the block over AXI4-Lite at half the
core clock.

![Placed layout](runs/layout.png)

The picture is the routed database of sign-off run 1 (record "First full pass to GDS" in runs/): lane
columns with mirrored macro pairs in the east, the ingest path in the west, the two single-port SRAMs
in the southwest.

## Status

The design is **not signed off**. The flow reaches GDS, and the whole `signoff` run 1 (record
"First full pass to GDS" in runs/) failed on rtl, structure, routing, ir, drc, lvs and slack; the misses
stand in signoff/pending. RTL freeze is declared at 778ba4c, the last RTL change. The frozen outline,
from that RTL's measured cell area (6,823.4 um2 of cells and 4,643.8 um2 of macros) at 53%, is core
180.09 x 120.15 um (21,637.8 um2) and die 184.41 x 124.47 um (22,953.5 um2).

Open points, with their records in runs/:

- Four banks are built although five come nearer 50,000 cells by the synthesis count alone (44,012,
  48,576 and 49,762 cells at three, four and five banks); four give the 18 macros of the
  specification and the nearer count as placed.
- The mutant check catches 29 of 30 drawn mutants and 19 of 20 in control logic. The two survivors
  change only behaviour that the specification leaves free (the drain order after reset) or cannot
  reach (an early-count compare at a received count of 31).
- Placed paths end within a few picoseconds of zero at ideal clocks, so the clock tree will need
  margin.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock | 888.9 ps | worst setup slack +1.0 ps, TNS 0 at SS, ideal clocks | trial_placement (run 2) |
| Throughput | 1000 beats per 1000 cycles | 1000 | bench run `workload` on RTL |
| Latency, ingest port to accumulator write | at most 9 cycles | 8 cycles by design; not yet measured by a script | specification |
| Cells | about 50,000 and 18 SRAM macros | 48,104 at synthesis (with the macros), 48,045 placed plus 4,000 taps, 18 macros | bank_count, trial_placement |
| Starting utilisation | 53% | 53.00% at floorplan, 54.2% placed | trial_placement |
| Outline | 1.5:1 | core 180.09 x 120.15 um (1.499), die 184.41 x 124.47 um | trial_placement |
| SLVT share | at most 28% of cells | 15.6% placed | trial_placement |
| Clock uncertainty, OCV | 27 ps setup, 8 ps hold, 5% | applied in every timing run | constraints |
| Insertion delay, skew | 350 ps (420 through the divider), 80 ps | not measured: no clock tree yet | |
| Hold at FF | no violation | not measured: no clock tree yet | |
| Static IR drop | at most 3% per rail | not measured: no routed grid yet | |
| Signal layers | M1 to M7, M8 and M9 for power | flow settings M2 to M7, supply pins on M9 | check_floorplan |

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
| `make gds` | the whole flow to `build/flow/6_final.odb` and `6_final.gds` (about three hours on this machine) |
| `make bench` | the testbench on the RTL under `signoff` |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | the flow to GDS, the whole `signoff` run and the own checks (`make own-checks`); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |

`build/` is the working folder and is never committed.
