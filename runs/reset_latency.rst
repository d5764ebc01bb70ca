Reset X check and ingest-to-write latency
==========================================

Both checks simulate the RTL at 6b88428 in Icarus Verilog (``iverilog -g2012``), four-state, with the
kit's Verilog model of the clock gate cell. Each run takes 2 to 5 s.

Icarus copy of the RTL
----------------------

Icarus does not elaborate the RTL as written, so ``scripts/reset_icarus_rtl.py`` writes a copy into
the build folder, with the file list taken from ``design.json``, and rewrites only what Icarus
refuses. It compiles the copy, reads the errors and repeats. Anything else that Icarus rejects stops
the script, and both checks then fail.

- Named assignment patterns (five, in the arm queue, drain engine and lane column) become
  concatenations of the fields in declaration order, each cast to its field's width.
- Selects with a variable index in a packed dimension other than the last (bank select in the lane
  column, touched flags, the round-robin tree) become a shift of the whole vector, and writes become a
  masked update of the whole vector.
- One enum assignment from a conditional in the state port gets a cast to its type.

The clock gate module and the latch primitive that it uses are taken from the kit's RVT cell models
at run time, into the build folder. Line numbers of the copy match the RTL.

Reset check
-----------

The testbench powers up with every flop unknown and writes X into every word of the 16 accumulator
macros and the state and map macros. Both resets are low from time zero for 8 ``clk`` edges, the
specification's minimum, and are then released between edges. Valid inputs are held at 0 and data
inputs at X, with ``dr_ready`` at 1 and ``axi_bready`` and ``axi_rready`` at 0. After each release
the outputs are watched for 300 cycles, and an ID read then confirms that the block answers. The
same follows for ``rst_n`` alone, ``axi_rst_n`` alone released before an ``axi_clk`` rising edge and
before a falling one, and both together at either phase, 1,891 checked cycles in all.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Domain
     - Checked from
   * - ``in_ready``, ``dr_valid``, ``dr_first``, ``dr_last``
     - core
     - 2nd ``clk`` edge after the release
   * - ``axi_bvalid``, ``axi_rvalid``, and ``axi_bresp`` or ``axi_rresp`` while its valid is 1
     - AXI slave
     - 3rd or 4th ``clk`` edge after the release
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - core registers that see both resets
     - the later of the two for the resets released

Values are read at the falling edge, so "checked from edge 10" covers the state after edge 10. The
core synchroniser passes the release at the second edge, and that edge starts the first cycle in
which the core logic is out of reset. The AXI synchroniser takes the release at the next ``axi_clk``
rising edge and passes it one ``axi_clk`` cycle later, so the start depends on the phase. Data
outputs (``dr_llr``, ``dr_process``, ``axi_rdata``) and ``scan_out`` are not checked. An unknown
inside the window is printed as a note and does not fail.

.. code-block:: text

   $ scripts/reset_xcheck.sh /var/cache/harq/reset/xcheck
   power-up: rst_n released after edge 8, core outputs checked from edge 10
   power-up: axi_rst_n released after edge 8, AXI outputs checked from edge 12
   note: in_ready unknown after edges 1 to 1, inside the reset window (power-up)
   note: dr_valid unknown after edges 1 to 2, inside the reset window (power-up)
   note: axi_bvalid unknown after edges 1 to 3, inside the reset window (power-up)
   ...
   1891 cycles checked
   reset xcheck: PASS

At power-up every control output is unknown for the first one to three edges, before the
synchronised reset has reached the flops, and known from edge 4 on, well inside the 8-cycle low time.
No output was unknown at any time during or after the later reset pulses.

To see the check fail, copies of the RTL with one reset term removed were run with ``--design``.

.. list-table::
   :header-rows: 1

   * - RTL copy
     - Result
   * - unchanged
     - PASS
   * - ``write_response`` in the AXI slave not reset
     - FAIL, ``axi_bvalid`` unknown at 10.656 ns, edge 12
   * - ``ready_q`` in the ingest port not reset
     - FAIL, ``in_ready`` unknown at 8.880 ns, edge 10
   * - ``skid_valid`` in the ingest port not reset
     - PASS

.. code-block:: text

   $ scripts/reset_xcheck.sh --design /var/cache/harq/reset/mut/in_ready_noreset /var/cache/harq/reset/xcheck_in_ready
   reset xcheck: FAIL in_ready is unknown at 8.880 ns, edge 10, 2 edges after the release (power-up)

The ``skid_valid`` copy passes because the flop is cleared in the first cycle after the reset (its
next value is 0 while the port register is empty) and its X never reaches an output. The check only
sees unknowns that reach the ports.

Latency
-------

After a reset, process 21 is armed through ``PROC_CMD`` with base 9, 2 stripes (8 words) and 16
expected repetitions, and the bench waits for the write response. Beats then go in one at a time,
13 to 16 cycles apart, so that nothing else is in the pipeline. Latency is counted from the edge that
takes the beat (``in_valid`` and ``in_ready`` both 1) to the edge that samples ``wen_in`` of the bank
macro for its words (``g_column[*].u_column.g_bank[*].u_ram.u_macro``). Both words of a beat are
written on one edge, so write edges are matched to beats in order, and the bench checks that each
edge writes the beat's words A and B.

The offsets are 0 (word A only), 37, 95, 127 (word B in bank 0 of the next row), 200 and 255 (word B
wraps to word 0), once as first and once as later repetitions. A repetition of three beats sent back
to back (offsets 250, 26, 58) and two more single beats follow, 15 repetitions in all, so the process
stays accumulating and no drain starts. The LLRs are 28 to 31 in magnitude with one sign for each
position, so repeated lanes saturate. At the end the macro contents rebuilt from the write pins are
compared with a reference of first writes, saturating adds and the -32 limit.

.. list-table::
   :header-rows: 1

   * - Beats
     - Count
     - Min (cycles)
     - Max (cycles)
   * - first repetition
     - 6
     - 8
     - 8
   * - later repetition
     - 9
     - 8
     - 8
   * - inside a repetition, back to back
     - 2
     - 8
     - 8

.. code-block:: text

   $ scripts/latency_check.sh /var/cache/harq/reset/latency
   beat 0 offset 0 (first repetition): accepted at edge 57, written at edge 65, 8 cycles
   ...
   contents: 8 words match the reference
   latency: 8 cycles (limit 9): PASS

This matches the 8 cycles of the pipeline table in the specification, one under the limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Latency
     - Result
   * - unchanged RTL
     - 8
     - PASS
   * - unchanged RTL, ``--limit 7``
     - 8
     - FAIL
   * - one extra register on the column bus
     - 9
     - PASS
   * - two extra registers on the column bus
     - 10
     - FAIL
   * - saturating adder limit at 126
     - 8
     - FAIL on contents

.. code-block:: text

   $ scripts/latency_check.sh --limit 7 /var/cache/harq/reset/latency_limit7
   latency: 8 cycles (limit 7): FAIL
   $ scripts/latency_check.sh --design /var/cache/harq/reset/mut/bus_stage_2 /var/cache/harq/reset/latency_stage2
   latency: 10 cycles (limit 9): FAIL
   $ scripts/latency_check.sh --design /var/cache/harq/reset/mut/adder_limit /var/cache/harq/reset/latency_adder
   latency: FAIL word 0 lane 0 holds 7e, expected 127 (271.728 ns)

The extra registers were placed between the front and both the columns and the output FIFO, so the
bypass stays consistent and the contents still match.

Limits
------

- The simulated code is the rewritten copy. The content check covers the rewritten bank select and
  touched flags on the beat path, but no drain runs, so the rewritten round-robin tree is only seen
  by the reset check.
- ``NUM_BANKS`` is 4 in both benches. The macro hierarchy names are written into the benches, so a
  change there stops the build, which fails the check.
- Readies into the block (``dr_ready``, ``axi_bready``, ``axi_rready``) are never driven unknown.
- Latency is measured with one armed process and no drain, result or occasion traffic. Contention is
  not covered.
