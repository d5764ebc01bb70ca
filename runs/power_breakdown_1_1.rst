Power breakdown of release 1.1
==============================

Release 1.1 signs off at 171.79 mW on the workload run. The sign-off's power check runs OpenSTA at
TT on the final database with the extracted TT parasitics and the toggle counts of a gate-level
simulation of the workload, and writes the internal, switching and leakage power of every leaf
instance. We split that table by group with ``scripts/power_breakdown.py``, which reads the
sign-off's power folder, traces the clock network from the ``clk`` port in the database, and takes
the energy of each macro clock pin from the macro Liberty. It reproduces the sign-off's figure.

Run: ``python3 scripts/power_breakdown.py`` on the sign-off folder and final database of the
release 1.1 run (clean checkout of bc099e1, see *Release run of release 1.1*).

::

  Group                         Instances    Internal   Switching     Leakage       Total    Share
                                                   mW          mW          mW          mW        %
  Macro clock pins                     18      102.99        0.00        0.00      102.99     60.0
  Macro other pins and leakage         18        0.18        0.33        2.32        2.83      1.6
  Macro estimate (limits file)         18                                           41.20     24.0
  Clock network                      1804        5.79        3.43        0.07        9.29      5.4
  Registers                          8192        6.69        1.18        0.02        7.90      4.6
  Hold buffers                       5899        0.55        0.35        0.00        0.90      0.5
  Port buffers                        561        0.14        0.13        0.00        0.27      0.2
  Other logic                      117602        2.05        4.26        0.09        6.40      3.7
  Total                            134076      118.39        9.69        2.51      171.79    100.0

  Macro clock pins: 34, internal energy per edge from the Liberty:
    fakeram7_64x21 clk: 1.345 pJ
    fakeram7_64x28 clk: 1.345 pJ
    fakeregfile_128x64 rclk: 1.345 pJ
    fakeregfile_128x64 wclk: 1.345 pJ
  Clock pins at the full clock rate (at least 99% of the clk port's 2.252e+09 transitions/s): 34 pins, 102.99 mW
  Sign-off power_mw in report.json is 171.79 mW, this total is 171.79 mW (-0.00 mW, -0.00%, at most 1% allowed).

The instance count of the last row includes the taps, fillers and decaps, which draw nothing.

Findings
--------

- The 34 macro clock pins draw 102.99 mW, 60% of the figure. The Liberty gives each pin 1.345 pJ
  per rising and per falling edge, as a table over input slew whose entries are all equal and
  with no enable condition, and every pin toggles at the full clock rate because it sits on the
  free-running ``clk``. The macros' own accesses (address, data and enable pins) draw 0.51 mW.
- The 41.20 mW estimate that the limits add for the macros is fixed, so the whole of the design's
  own power is 130.59 mW, and the macro clock pins are 79% of it.
- The clock network (1,804 cells, 127 gates) and the registers draw 17.2 mW together. Hold and
  port buffers draw 1.17 mW, and all other logic 6.40 mW.

This is the reason for the RTL change of release 1.2: each macro clock pin is gated with the
enable that its macro samples at that edge, so that a pin toggles only in the cycles in which its
port is used. The clock network, registers and logic together can give at most 24.8 mW, and the
goal of release 1.2 (137.4 mW, 34.4 mW below release 1.1) cannot be reached without the macro
clock pins.

Checks of the script
--------------------

- Its clock network group equals the sign-off's ``clock_power_mw`` (9.29 mW), its registers the
  sign-off's ``sequential_power_mw`` (7.90 mW), and hold, port and other logic together the
  sign-off's ``combinational_power_mw`` (7.57 mW).
- It fails on a bad input: an ``instances.tsv`` cut inside a row stops it with "row not
  understood", one cut at a row boundary with 74,077 instances missing against the database, and
  a missing activity file stops it too.

Not run: the script's estimate mode on a gated design had not been run when this was written. On
release 1.1's global-routing database with release 1.1's activity the estimate gave 172.26 mW,
0.47 mW (0.27%) over the sign-off, most of it switching power on the longer global-routing wires.
