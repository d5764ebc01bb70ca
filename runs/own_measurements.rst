Clock-tree figures, SLVT share and utilisation
==============================================

Three scripts give the figures of the specification that ``signoff`` does not judge against their
limits. ``scripts/clock_tree.tcl`` measures insertion delay, skew and clock slew in one OpenROAD
session for one corner and mode, as the sign-off does. ``scripts/clock_tree.sh`` runs it for the
slow, typical and fast corners in both modes, four sessions at once, and writes ``summary.txt``.
``scripts/design_figures.py`` counts the SLVT share and the utilisation of a database.

How the clock figures are taken
-------------------------------

A session reads the corner's standard cells (LVT, RVT and SLVT, as the flow lists them) and the
macros' typical views, the database, and the mode's SDC with ``clock_tree_built`` set to 1. A SPEF
is read when one is given, and otherwise parasitics are estimated from placement with clock wires on
M5. The report says which.

- Sinks are the register clock pins and every clock pin of a macro, the write clocks of the
  register files included. Clock gates are no sinks.
- The arrival at a sink is read from OpenSTA's clock paths at the sink's active edge, less the time
  of the clock's own edge. Late arrivals carry the 5% late derate and early ones the early derate.
- Insertion delay is the latest late arrival. Skew is the spread of the late arrivals or of the early
  ones, whichever is larger, so that the derates do not count as skew.
- Clock slew is the largest slew at any pin of the clock network, which covers buffer and inverter
  pins, clock gate pins, the mux pins and every sink. The path from the divider through the
  test-mode mux is added, because OpenSTA keeps it out of the clock network.
- The divider flop feeds clock logic and is placed at the root on purpose. It is reported on its
  own line and left out of the sinks.

A session fails on any figure over its limit, on a clock with no sink, on a sink that sees no clock
at its active edge, on a clock network without buffers or inverters, and on any error. The limits
are the specification's, and each can be set in the environment.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Setting
   * - Insertion delay, ``clk``
     - 350 ps
     - ``LATENCY_LIMIT_PS``
   * - Insertion delay, ``axi_clk``
     - 420 ps
     - ``DIVIDED_LATENCY_LIMIT_PS``
   * - Skew, each clock
     - 80 ps
     - ``SKEW_LIMIT_PS``
   * - Clock slew
     - 60 ps
     - ``SLEW_LIMIT_PS``
   * - SLVT share of standard cells
     - 28 %
     - ``--slvt-limit``

.. code-block:: text

   CORNER=slow MODE=func DB=X.odb [SPEF=X.spef] OUT=X.rpt \
     openroad -no_init -no_splash -threads 2 -exit scripts/clock_tree.tcl
   scripts/clock_tree.sh X.odb OUTDIR [SPEF_DIR]      # SPEF_DIR/slow.spef, typical.spef, fast.spef
   openroad -no_init -no_splash -exit -python scripts/design_figures.py X.odb [--slvt-limit 28]

Cross-check against path reports
--------------------------------

We compared the script's arrivals with the clock part of ``report_checks -format
full_clock_expanded`` at the slow corner. Every figure agreed to the last digit printed.

.. list-table::
   :header-rows: 1

   * - Database, sink
     - Script (ps)
     - report_checks (ps)
   * - 4_1_clock_tree, ``g_column[3]...g_bank[0].u_ram.u_macro/rclk``, late
     - 381.9
     - 381.90
   * - 4_1_clock_tree, ``u_front.lookup_llr[23]_reg/CLK``, late
     - 304.4 (381.9 less the skew of 77.5)
     - 304.44
   * - 4_1_clock_tree, ``request_data[3]_reg/CLK``, late
     - 329.9
     - 329.89
   * - 4_1_clock_tree, ``u_axi_slave.write_offer_reg/CLK``, early
     - 279.6
     - 279.56
   * - trial tree, ``g_column[1]...commit_value[56]_reg/CLK``, late
     - 512.8
     - 512.84
   * - trial tree, ``read_offer_reg/CLK`` in shift mode, late
     - 1013.9
     - 1013.9

``report_clock_latency`` and ``report_clock_skew`` give other numbers, so neither is used.

.. code-block:: text

   report_clock_latency, 4_1_clock_tree, slow, func
   Clock axi_clk
    172.82  203.40 source latency
    279.56         network latency u_axi_slave.write_offer_reg/CLK
            329.89 network latency request_data[3]_reg/CLK
    452.38  533.29 latency
   Clock clk
     27.06         network latency u_clocks.divider_q_reg/CLK
            381.90 network latency g_column[3].u_column.g_bank[0].u_ram.u_macro/rclk
            354.85 skew

   report_clock_skew, same session
   Clock clk
    339.17 source latency u_front.beat_valid_reg/CLK ^
   -178.28 target latency u_front.u_lookup_gate.u_icg/CLK ^
    184.09 setup skew

The network latency of ``axi_clk`` already holds the path through the divider, and the report adds
the source latency once more. Its ``clk`` skew sets the divider against the latest macro and mixes
early and late arrivals. ``report_clock_skew`` takes clock gate pins as targets and adds uncertainty
and CRPR.

Clock tree of the flow
----------------------

We ran the driver on a copy of ``4_1_clock_tree.odb``, the first clock-tree database of the flow, with
parasitics estimated from placement.

.. code-block:: text

   scripts/clock_tree.sh 4_1_clock_tree.copy.odb flow_cts_run

   clock_tree slow func on 4_1_clock_tree.copy.odb, parasitics estimated from placement, no SPEF given
   clock     sinks  min (ps)  max (ps)   limit     skew   limit
   clk        8142     266.6     381.9     350     77.5      80
   axi_clk      83     279.6     329.9     420      5.3      80
   generator u_clocks.divider_q_reg/CLK (clk) at 27.1 to 30.9 ps, not a sink
   clock slew 130.6 ps at clkbuf_macro_13/A, over 11690 clock tree pins (limit 60)
   FAIL clk insertion delay: 381.9 ps at g_column[3].u_column.g_bank[0].u_ram.u_macro/rclk, limit 350 ps
   FAIL clock slew: 130.6 ps at clkbuf_macro_13/A, limit 60 ps
   ...
   clock_tree: 6 of 6 sessions failed

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - ``clk`` insertion, skew (ps)
     - ``axi_clk`` insertion, skew (ps)
     - Clock slew (ps)
     - Failed
   * - slow, func
     - 381.9, 77.5
     - 329.9, 5.3
     - 130.6
     - insertion, slew
   * - typical, func
     - 304.0, 63.1
     - 231.8, 3.1
     - 121.8
     - slew
   * - fast, func
     - 261.3, 55.5
     - 177.2, 2.4
     - 120.6
     - slew
   * - slow, shift
     - 767.4, 453.0
     - no clock
     - 130.6
     - insertion, skew, slew, 7,675 sinks without a clock
   * - typical, shift
     - 595.6, 349.4
     - no clock
     - 121.8
     - insertion, skew, slew, 7,675 sinks without a clock
   * - fast, shift
     - 500.4, 292.1
     - no clock
     - 120.6
     - insertion, skew, slew, 7,675 sinks without a clock

At the typical corner 14 of the 11,686 clock pins are over 60 ps. They are the inputs of the macro
tree's buffers (``clkbuf_macro_4`` to ``_13``, up to 121.8 ps, 15 loads and 45 fF of wire on their
net), a few leaf buffers of the register tree (up to 70.3 ps) and the root buffer's input (112.5 ps).

Ideal clocks and the trial tree
-------------------------------

On ``3_place.odb``, which has no tree, the script fails as it must.

.. code-block:: text

   CORNER=slow MODE=func DB=build/flow/3_place.odb OUT=ideal.rpt openroad ... scripts/clock_tree.tcl
   clk        8142     385.4    7373.0     350   6896.0      80
   clock slew 15469.8 ps at g_column[0].u_column.g_bank[0].u_ram.read_enable_reg/CLK, ...
   FAIL clock tree: 0 buffers and inverters drive clock nets
   clock_tree slow func: FAIL (6 failed)                                        exit status 1

Before the flow had a tree we built a trial one from ``3_place.odb`` with ``clock_tree_synthesis
-buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L`` and clock wires on M5, followed by
detailed placement. It was built without the flow's dont-use list and took 337 SLVT and some xp
inverters. It gave 512.8 ps and 146.1 ps for ``clk`` at the slow corner, 812.4 ps for ``axi_clk``
with the divider clocked at 475 ps, and 348.7 ps of slew at the register files' ``rclk``. A SPEF
written from its placement estimate (``estimate_parasitics -placement -spef_file``) and read back
through ``SPEF`` gave the same figures to 0.1 ps.

Bad inputs
----------

Every run below ended with exit status 1, except the first, which shows that the same session
passes once the failing limits are raised.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - trial tree, fast, func, slew limit 400 ps, ``axi_clk`` limit 460 ps
     - PASS (0 failed), exit status 0
   * - the same with a skew limit of 70 ps
     - ``FAIL clk skew: 78.4 ps ... limit 70 ps``
   * - ``3_place.odb``, ideal clocks
     - ``FAIL clock tree: 0 buffers and inverters drive clock nets`` and five more
   * - a text file as database
     - ``FAIL measurement: database file is not an OpenDB Database``
   * - ``CORNER=medium``
     - ``FAIL measurement: CORNER is medium, not slow, typical or fast``
   * - SPEF folder with ``slow.spef`` only
     - typical and fast sessions ``FAIL parasitics: no .../typical.spef``, summary 6 of 6 failed
   * - ``design_figures.py 3_place.odb --slvt-limit 10``
     - ``FAIL SLVT share: 15.57 % of 48045 cells, limit 10 %``
   * - ``design_figures.py`` on a missing file
     - ``FAIL design figures: ... does not exist``

SLVT share and utilisation
--------------------------

Taps, fill and decap cells are physical only and are left out of the count. The utilisation counts
standard cells with taps, without fill and decap, and the macros over the core area.

.. list-table::
   :header-rows: 1

   * - Database
     - Standard cells
     - SLVT
     - Share
     - Utilisation
   * - 3_place
     - 48,045 (4,000 taps apart)
     - 7,483
     - 15.57 %
     - 54.16 %
   * - 4_1_clock_tree
     - 49,647
     - 8,987
     - 18.10 %
     - 55.63 %
   * - trial tree
     - 49,821
     - 7,820
     - 15.70 %
     - 55.80 %

.. code-block:: text

   openroad -no_init -no_splash -exit -python scripts/design_figures.py build/flow/3_place.odb
   standard cells     48045 (without 4000 taps, fill and decap cells)
   SLVT cells         7483
   SLVT share         15.57 %
   cell area          7075.3 um2 (with taps, without fill and decap)
   macros             18, 4643.8 um2
   core area          21637.8 um2
   utilisation        54.16 %
   PASS SLVT share: 15.57 % of 48045 cells, limit 28 %

Points to watch
---------------

- In shift mode ``scan_en`` is 1 at every clock gate. The ICG's conditional arc for that case has a
  falling edge only, and OpenSTA then disables the unconditional arc (``report_edges`` shows
  "Disabled by constant"). The rising edge of ``clk`` does not reach the 7,675 flops behind clock
  gates, so their shift paths are not timed at all. The shift figures above cover only the 550
  ungated sinks.
- The tree builder treats the ``clk`` input of the test-mode mux as a sink and balances it with a
  chain of 15 delay buffers in the flow's tree (17 in the trial tree). In shift mode the AXI
  registers are clocked through that chain, at 767.4 ps at the slow corner, while no ``clk`` sink
  is later than 381.9 ps in functional mode.
- The flow's tree puts the divider at the root (27 ps), which brings ``axi_clk`` to 329.9 ps. The
  trial tree balanced the divider with the other sinks and ``axi_clk`` ended at 812.4 ps.
- The flow's tree is built of ``BUFx12_ASAP7_75t_SL`` and uses ``ICGx1_ASAP7_75t_SL`` gates.
- The root buffer (``clkbuf_0_clk``) sits about 120 um from the clock port's buffer in the
  southwest corner, and its input slew of 112.5 ps at typical comes from that wire.

Run time
--------

A session takes 27 s to 57 s with 2 threads and up to four sessions at once. Most of it is spent
reading the libraries and the database. The driver takes 64 s to 97 s for all six sessions.
``design_figures.py`` takes 2 s.

Not checked
-----------

No run used extracted parasitics, because no routed database exists yet. The SPEF path was tried
only with a SPEF written from the placement estimate, and only at the slow corner.
``4_1_clock_tree.odb`` was copied from the flow folder at one moment and may since have changed.
