Sign-off run 11: the far-loads split on slow far loads only
===========================================================

Run 11 repeated run 10 with the split restricted to far loads that slew over the tree's 45 ps
target (commit 734ebe6). It clears the clock slew at every corner and mode and keeps setup, and
leaves one hold miss at FF on a scan input path.

How it was run
--------------

``make gds THREADS=12`` in a worktree of 734ebe6, with the build folder a copy of run 10's, whose
placement is release 1.0's byte for byte. The content stamps rebuilt the stages from the clock tree
on, in 123 minutes, 95 of them detailed routing. The `signoff` command was not run. The own clock
script read the final database with the routed repair's extraction (the sign-off's rules and via
resistances, one set for all corners), and single-corner OpenSTA sessions at SS and FF read the
worst paths with the same parasitics and the mode files.

Results
-------

The tree stage split one net:

.. code-block:: text

   far loads: 3 of 10 loads of clkbuf_2_2__f_clk to clkbuf_2_2__f_clk_far at (124.6, 57.6), slew 50.1 50.7 51.2 -> 19.7 20.1 20.4 ps
   far loads: 1 nets split

Global routing had no overflow (29.54%). Detailed routing went through seven passes (18,672,
2,668, 2,009, 48, 4, 4 and 0 violations).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run 11
   * - worst clock slew, SS / TT / FF
     - 63.6 / 61.8 / 62.8 ps at clkbuf_leaf_25_clk/A
     - 52.7 ps at clkbuf_leaf_6_u_front.check_clk/A / 48.9 / 49.7 ps at a column 3 gate's buffer
   * - clock pins over 60 ps
     - 3 at every corner
     - none
   * - clk insertion, SS / TT / FF
     - 341.7 / 271.9 / 235.4 ps
     - 344.0 / 271.2 / 232.5 ps
   * - clk skew, SS
     - 63.6 ps
     - 62.2 ps
   * - axi_clk insertion, skew, SS
     - 324.4, 3.3 ps
     - 323.6, 3.3 ps
   * - setup, SS (routed repair's session)
     - +7.5 ps
     - +7.3 ps (a process clock gate's enable)
   * - AXI ready outputs, SS
     - +20.8 ps
     - +16.0 ps
   * - input path into stale_result_reg, SS
     - +17.9 ps
     - +21.1 ps
   * - hold, FF
     - +2.8 ps
     - **-4.9 ps** (func), **-5.2 ps** (shift)

The own clock script passed all six sessions. The insertion delay rose 2.3 ps at SS, from the
copy's load and wire on clkbuf_1_1_0_clk's net, and stays 6 ps under the limit.

The hold miss
-------------

.. code-block:: text

   Startpoint: scan_in[10] (input port clocked by clk)
   Endpoint: g_column[1].u_column.g_bank[3].u_ram.write_address[5]_reg/SI
     183.0   reference register u_output_fifo.entries[996]_reg/CLK (under clkbuf_leaf_27_clk)
      12.0   hold11085/Y (BUFx2_ASAP7_75t_R)
      20.1   input5182/Y (BUFx4_ASAP7_75t_R)
      18.3   write_address[5]_reg/SI
     234.2   data arrival time
     228.2   capture clock (clkbuf_2_3__f_clk, clkbuf_leaf_18_clk, column 1's write gate)
     239.0   data required time
      -4.9   slack (VIOLATED)

The port budgets count from the register nearest the mean clock arrival, which at FF in this run
sits under one of the split leaves, while the capture register lies under clkbuf_2_3__f_clk, whose
net shares clkbuf_1_1_0_clk with the copy. The tree repair's shift-mode hold session had left port
paths at 10 ps or more on placement estimates (+10.7 ps after it); after routing this path read
-5.2 ps in shift mode, 15 ps less. The routed repair named three cells, slowed the port buffer
input5182 to RVT, and had nothing slower for the hold buffer hold11085, already RVT. Release 1.0
met hold at FF with +2.8 ps on another path.

Fix
---

The shift-mode hold session after the tree now repairs paths from ports to a margin of its own,
``PORT_HOLD_MARGIN_PS`` = 20 ps, twice the other stages' (flow/shift_hold.tcl). It touches only
paths from ports, so no register-to-register path gains delay, and the shift period leaves those
paths hundreds of picoseconds of setup. On run 11's clock tree database the tree repair stage with
the new margin gave the figures below (a scratch folder, four threads); the routed effect is not yet
seen.

.. list-table::
   :header-rows: 1

   * - Tree repair stage, placement estimates
     - Run 11 (10 ps)
     - New margin (20 ps)
   * - hold buffers added by the shift-mode port session
     - 49
     - 294
   * - shift-mode hold at FF after the session
     - +10.7 ps
     - +20.2 ps
   * - func setup at SS, worst
     - +5.5 ps (stale_result_reg)
     - +5.5 ps (the same)
   * - AXI ready outputs at SS
     - +13.0 ps
     - +11.8 ps

The 245 further buffers sit on paths from ports only, and the functional setup read afterwards
changed by at most 1.4 ps on any of the worst ten endpoints.

Not run
-------

The `signoff` command, the ECO and the hand-off views were not run on this database. Its hold miss
was known from the sessions above, and a sign-off run would have taken about 45 minutes that the
session did not have.
