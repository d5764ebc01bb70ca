Clock tree at 888.9 ps
======================

The tree is built on the placed database of trial placement 2's netlist (RTL 778ba4c, placement at
2a8ff9b). Figures come from ``scripts/clock_tree.sh`` with parasitics estimated from placement and
clock wires on M5, at the slow corner (SS) in functional mode unless a column says otherwise. Late
arrivals carry the 5% derate.

Runs
----

.. list-table::
   :header-rows: 1

   * - Tree
     - ``clk`` registers (ps)
     - Macros (ps)
     - ``axi_clk`` (ps)
     - Worst clock slew
   * - 1: LVT buffers, macros on the nearest register leaf
     - up to 397
     - up to 681
     - about 745
     - 104 ps at the clock pin
   * - 2: SLVT buffers and gates, root buffer at the pin, divider on the root
     - 267 to 340
     - up to 385
     - 227 to 268
     - 131 ps
   * - 3: as 2, macros left on the builder's macro tree
     - 262 to 395, median 353
     - 375 to 620
     - not measured
     - not measured
   * - 4: as 2, one branch per macro from an inner buffer, balancing by delay cells
     - 259 to 361, median 340
     - 319 to 341
     - 289 to 338
     - 95 ps at a delay cell's input

Cause and fix
-------------

- The first tree used LVT buffers, as the plan had it. Registers reached 397 ps and the clock pin
  itself slewed at 104 ps, because the port drove the trunk and the register tree at once. A root
  buffer beside the pin and SLVT buffers and gates took the registers under 340 ps.
- The tree builder puts the macros on a macro tree together with the 127 clock gates and then delays
  the whole register tree to match it, which moved the registers' median from 310 to 353 ps (tree 3).
  The macros therefore come off before the tree. Hung on the nearest register leaf, they were up to
  60 um from it, and the leaf's parent net slewed at 131 ps. Each macro now gets a branch buffer of
  its own beside its pins, fed from the nearest inner buffer of the tree that arrives at least 120 ps
  before the median, and delay cells bring it to the median.
- The divider sits on the root buffer, and delay cells in front of its clock pin bring the AXI
  registers to the core registers' median. The ready outputs are launched by core registers and timed
  against the AXI registers' mean arrival, so the two trees must agree. Through the divider the AXI
  registers arrive at 338 ps against the specification's 420 ps.
- The tree builder also balanced the test mux's clock input as a sink, which put the AXI registers at
  767 ps in shift mode. That input now joins the root after the tree and is delayed to the divider
  path's arrival (tree 4: 343 ps in test mode).
- Leaf nets more than 30 ps ahead of the median get a delay cell at their driver's input.

Open
----

- Insertion at the slow corner is 361 ps against 350 ps, at gated registers whose branches the tree
  builder made deepest. At the typical corner it is 281 ps.
- The slowest clock slew, 95 ps, is at the input of a macro branch's first delay cell, which stood at
  the macro and loaded the inner buffer with the long wire. The delay cells now stand beside the
  source instead.
