Clock slew at its cause: the far leaves of clkbuf_2_2__f_clk
=============================================================

Release 1.0 fails the own clock slew check at three pins, all loads of one net:
clkbuf_leaf_25_clk/A at 63.6 ps at SS, clkbuf_leaf_26_clk/A at 62.6 ps and clkbuf_leaf_27_clk/A
at 61.7 ps, against 60 ps. Runs 6, 7 and 8 each changed the tree or the wires on an estimate that
did not predict this net. This record reads the net on release 1.0's final database and the
sign-off's SS extraction, finds why, and judges a change of the tree from the same placement
through global routing.

The net
-------

``clknet_2_2__leaf_clk`` is driven by clkbuf_2_2__f_clk (BUFx24) at (102.1, 44.6) um. It has ten
loads. Seven lie within 18 um of the driver: the first delay buffers of six macro branches
(clkdly5558 to clkdly5591, at y = 42 um, x = 103 to 120 um) and delaybuf_12_clk. The other three
are the leaf buffers 25, 26 and 27, 50 to 63 um away at (139 to 152, 56 to 58) um. The driver's
own input comes from clkbuf_1_1_0_clk at (104.3, 58.1) um, so the clock runs 14 um south to the
driver and then back north-east to leaves at the input's own height.

The macro branch step connects each branch to the nearest inner buffer that is early enough, and
here six branches chose this one after the strong-buffer and repeater steps had judged the net
with three loads.

What the router built
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement estimate (M5)
     - Global routing estimate
     - Routed, sign-off extraction
   * - wire on the net
     - Steiner tree
     - guides, M4 to M7
     - 80.3 um: M4 53.3, M5 20.3, M6 4.8, M2 and M3 2.0
   * - wire capacitance
     - 13.6 fF
     - 14.9 fF
     - 15.4 fF
   * - resistance from driver to leaf 25
     - 1.4 kohm
     - 1.6 kohm
     - 1.8 kohm (17 vias on the way)
   * - Elmore delay to leaf 25, pin loads included
     - not read
     - 18.8 ps
     - 19.6 ps
   * - slew at clkbuf_leaf_25_clk/A (SS)
     - 45.2 ps
     - 53.6 ps
     - 63.6 ps

The router kept the net short: 80 um of wire for ten loads, no detour round a macro, mostly on
M4, whose resistance in the extraction rules (18.0 ohm/um) is below the M5 figure that the
estimate uses (19.3 ohm/um). Vias add about 120 ohm. The wire resistance and capacitance that
reach the far pins are within 5% of the global routing's, and the Elmore delay within 4%.

The gap lies in how the delay calculator reduces that network, which we did not trace further.
Its pi model of the routed net puts 0.89 kohm between the near and the far capacitance (C2 5.8 fF,
C1 21.6 fF), against 0.66 kohm on the global routing, and the driver sees less effective
capacitance (14.0 against 15.6 fF). With the Arnoldi calculator the two read 59.0 and 49.2 ps, so
the difference is not an artefact of one calculator. Elsewhere the estimates do not err in the
same direction: the routed slew equals the placement estimate on the column 3 gates (53.4 ps
both), while global routing reads 12 ps over the routed slew at clkbuf_leaf_6 of the ingest check
clock (62.4 against 50.0 ps). No setting of the estimate predicts this one net.

The cause is therefore the net's shape: seven loads beside the driver in front of three loads
50 to 63 um away, on a net whose far end the estimates see as much lighter than it is. A repeater
(run 6) put a stage in front of the registers that set the insertion delay, a stronger driver
(run 7) does not shorten the wire, and wide wires (run 8) could not be routed clean on M4 and M5.

Change
------

The clock tree stage now splits such nets after the macro branches (section FAR LOADS in
flow/clock_tree.tcl). An inner net, one whose loads are all buffers or clock gates, with loads both
within and beyond ``CLOCK_FAR_LOAD_UM`` (45 um) of its driver, gives the far loads a copy of the
driver on the same input net, placed halfway from the input's driver to the far loads' centre. The
far loads keep the same number of stages and see a short net with three loads, so both their edge
and their arrival come earlier. The global routing report now lists the worst clock pin slews on
global-route parasitics, read as a guide only.

Trial
-----

The trial ran the changed clock tree, tree repair and global routing stages (commit 2b39d12, four
threads) from release 1.0's placement (``3_place.odb``) in a scratch folder. It split two nets:

.. code-block:: text

   far loads: 1 of 8 loads of clkbuf_2_3__f_clk_regs to clkbuf_2_3__f_clk_regs_far at (77.6, 53.2), slew 43.9 -> 19.5 ps
   far loads: 3 of 10 loads of clkbuf_2_2__f_clk to clkbuf_2_2__f_clk_far at (124.6, 57.6), slew 50.1 50.7 51.2 -> 19.7 20.1 20.4 ps
   far loads: 2 nets split

The own clock script read the trial's tree repair database with a global-route extraction at SS
(func mode), beside the same reading of release 1.0:

.. list-table::
   :header-rows: 1

   * - Global routing, SS
     - Release 1.0
     - Trial
   * - slew at clkbuf_leaf_25 / 26 / 27
     - 53.6 / 53.0 / 52.1 ps
     - 22.2 / 21.8 / 21.3 ps
   * - worst clock slew
     - 61.9 ps (clkbuf_leaf_6_u_front.check_clk/A)
     - 67.1 ps (the same pin)
   * - clk insertion, latest register
     - 357.7 ps
     - 360.9 ps
   * - clk skew
     - 59.3 ps
     - 62.0 ps
   * - axi_clk insertion, skew
     - 332.1, 4.7 ps
     - 332.8, 4.5 ps
   * - setup after tree repair, SS (slow session)
     - +8.5 ps
     - +5.6 ps
   * - setup, clk group, after global routing repair
     - +10.2 ps
     - +5.5 ps
   * - hold after global routing repair, SS
     - +10.0 ps
     - +11.3 ps

Global routing ended with no overflow on any layer, at 29.52% of the resources and 551,469 um
(release 1.0: 29.5%, 551,478 um). The far leaves fall from 53 to 22 ps. On these parasitics release 1.0 reads 16 ps over its routed
insertion delay (357.7 against 341.7 ps), so the trial's 360.9 ps is expected near 345 ps once
routed. The 3 ps rise comes from the extra load and wire on clkbuf_1_1_0_clk's net, which every
register under clkbuf_2_2__f_clk and clkbuf_2_3__f_clk sees. The ingest check clock's leaves read
5 ps more than in release 1.0 on global routing, where release 1.0 read 12 ps over its routed
slew; only the routed run tells whether they stay under 60 ps.

Not run in the trial: detailed routing, extraction and the sign-off. The change goes into the
next full run of the frozen flow.
