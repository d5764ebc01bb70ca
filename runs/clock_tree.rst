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
   * - 5: as 4, ICGx3 gates, trunk repeater, macro delay cells spread, late delay buffers removed
     - 252 to 344, median 321
     - 291 to 318
     - 281 to 328
     - 61.5 ps at one leaf input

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

Tree 5
------

Tree 4 on the routed database of sign-off run 2 read 360.7 ps of insertion and four kinds of slow
edge at SS: 117.7 ps at a macro branch's input, 99.5 ps at the tree root's input at the end of the
trunk, 62 to 69 ps at the inputs of the column gates' subtrees, and 66 ps at a few register leaves.
The trunk's wire has 4.7 kohm in the SPEF, about 40 ohm/um, which is what M2 and M3 give, against
the 19 ohm/um of the M5 wires that the tree was built with.

- Clock nets are routed on M4 to M7 from global routing on (``CLOCK_MIN_ROUTING_LAYER``).
- A repeater stands halfway along the trunk. It adds about 3 ps of insertion.
- Every clock gate becomes ICGx3 in SLVT. The smallest gate slewed at 50 ps into the wire to its
  subtree, and the stronger one took the registers' median from 339 to 321 ps.
- The macro branches' delay cells are BUFx12 and are spread evenly from the source buffer to the
  branch buffer. With placement parasitics no branch input is over 60 ps any more (105 ps before).
- The tree builder balances the gates against the register tree with delay buffers and overshoots on
  the column gates with the largest subtrees (up to 367 ps). A delay buffer is removed where some
  register below it is more than 15 ps after the median and none falls more than 45 ps under it.
  Fifteen were removed, and the latest register moved from 366.7 to 344.4 ps.
- A clock buffer whose loads see more than 45 ps takes BUFx24. Giving BUFx24 to every buffer of the
  late branches made them later (357.6 to 359.2 ps), so only slew decides.

Figures of tree 5 at the clock-tree stage, with placement parasitics (the table's last row):

.. code-block:: text

   clock_tree slow func on 4_1_clock_tree.odb, parasitics estimated from placement, no SPEF given
   clk        8142     252.3     344.4     350     57.3      80
   axi_clk      83     281.4     328.1     420      3.0      80
   1 clock tree pins over the slew limit
     61.5 ps at clkbuf_leaf_36_clk_regs/A
   clock_tree fast func: PASS (0 failed)

Routed
------

On the routed database of sign-off run 4 with its parasitics, tree 5 gives 343.2 ps of insertion and
65.7 ps of skew at SS (axi_clk 323.9 ps), 270.5 ps at TT and 232.7 ps at FF. Clock slew is 60.5 ps
at one pin at SS, the output of the macro branch buffer clkbuf_macro_2, and at most 48.5 ps at the
other corners. Run 2's tree read 360.7 ps and 117.7 ps at SS.

Open
----

- Clock slew at clkbuf_macro_2/Y is 0.5 ps over the 60 ps limit at SS.
