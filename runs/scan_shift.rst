Scan shift on the stitched database
===================================

``scripts/scan_shift.py`` traces every chain of a database and then shifts a pattern through the
gate-level netlist in Icarus. The trace starts at each ``scan_in`` port and follows SI and QN
through buffers and inverters until it reaches a ``scan_out`` port. It fails on a chain that stops,
forks, meets a flop of another chain or ends on the wrong port, on chains that differ in length by
more than one, on an SDFH flop in no chain, and on any flop outside the chains that is not named in
``SCAN_EXCLUDE``. The chain count and the excluded names are taken from the flow settings, and the
environment overrides them as make does.

The netlist is written by ``write_verilog`` and simulated with the kit's RVT cell models. Cells of
the other thresholds use the RVT model of the same function, and the macros use their behavioural
models. Every flop model gets a 0.1 ns clock-to-output delay, because a flop behind a clock gate or
the ``axi_clk`` mux sees its edge a few delta cycles after the others and could otherwise take its
neighbour's new value. The testbench holds ``test_mode`` and ``scan_en`` high and both resets
released, runs ``clk`` at 10 ns and drives a different pseudo-random stream into each chain for the
longest chain plus 48 cycles. Each ``scan_out`` is read before the rising edge and must equal its
``scan_in`` delayed by the chain length, inverted when the chain has an odd number of inversions.
An X or Z after the chain is filled fails too.

Stitched database
-----------------

.. code-block:: text

   python3 scripts/scan_shift.py build/flow/3_2_scan_stitch.odb OUTDIR

.. code-block:: text

   chain  0: 512 flops, 1 buffer, 512 inversions, clocks clk, shift ok over 48 cycles
   chain  1: 512 flops, 1 buffer, 512 inversions, clocks axi_clk > clk, shift ok over 48 cycles
   ...
   chain 15: 511 flops, 1 buffer, 511 inversions, clocks clk, shift ok over 49 cycles
   16 chains simulated for 560 cycles at 10 ns, 136 s
   scan shift: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Chains
     - 16
   * - Lengths
     - 512 (chains 0 to 10), 511 (chains 11 to 15)
   * - SDFH flops in chains
     - 8,187
   * - Flops outside chains
     - the 5 of ``SCAN_EXCLUDE``
   * - Buffers on a chain
     - 1 (the ``scan_out`` buffer)
   * - Chains that start in ``axi_clk`` and end in ``clk``
     - 1 to 5
   * - Cycles simulated
     - 560
   * - Run time, peak memory
     - 127 s to 136 s over three runs, 0.87 GB

The same command passed on ``3_place.odb`` (113 s) and on ``4_1_clock_tree.odb`` (132 s). In the
clock tree database, port buffering and repair leave 3 to 5 buffers on each chain.

Bad inputs
----------

We made three copies of the stitched database with one fault each and ran the same command on them.
Every run ended in FAIL with exit status 1.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - SI of the 201st flop of chain 5 disconnected
     - trace and structure checks fail
   * - SE of the 301st flop of chain 9 disconnected
     - trace passes, simulation fails on chain 9
   * - SI of the 101st flops of chains 3 and 7 swapped
     - chains 3 and 7 end on each other's ports

.. code-block:: text

   chain  5: 200 flops, 0 buffers, 200 inversions, clocks axi_clk > clk, not simulated (chain ends at g_column\[3\].u_column.ra_llr\[1\]_reg, which reaches no SI pin or scan output)
   FAIL chain 5: chain ends at g_column\[3\].u_column.ra_llr\[1\]_reg, which reaches no SI pin or scan output
   FAIL chains unbalanced, lengths 200 to 512
   FAIL 312 SDFH flops in no chain (column_bus\[101\]_reg, column_bus\[107\]_reg, column_bus\[111\]_reg)
   FAIL 312 flops outside chains not excluded (column_bus[101]_reg, column_bus[107]_reg, column_bus[111]_reg)
   15 chains simulated for 560 cycles at 10 ns, 107 s
   scan shift: FAIL (4 problems)

.. code-block:: text

   chain  9: 512 flops, 1 buffer, 512 inversions, clocks clk, shift FAIL (0 wrong and 46 X/Z bits from cycle 512)
   16 chains simulated for 560 cycles at 10 ns, 110 s
   scan shift: FAIL (1 problem)

.. code-block:: text

   FAIL chain 3: scan_in[3] arrives at scan_out[7]
   FAIL chain 7: scan_in[7] arrives at scan_out[3]
   14 chains simulated for 560 cycles at 10 ns, 124 s
   scan shift: FAIL (2 problems)

A missing database also ends in ``scan shift: FAIL (... does not exist)``.

Not checked
-----------

* Chains 1 to 5 pass from ``axi_clk`` flops to ``clk`` flops with no lockup latch. In test mode both
  clocks come from ``clk``, but the ``axi_clk`` branch runs through the mux, and the hold margin of
  these five crossings depends on the skew that the clock tree leaves between the two branches. The
  simulation has zero delay and cannot show it, so the crossings must be covered by hold analysis in
  test mode.
* No timing of any kind is simulated. Hold and skew along the chains are left to static timing.
* Only shift is simulated. No capture cycle is run.
* The final database does not exist yet and has not been run.
