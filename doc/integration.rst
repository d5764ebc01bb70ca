Integration notes
=================

The slice is delivered as one flat hard block, ``harq_combiner``, in ASAP7 at 1.125 GHz (888.9 ps).
It has its own clock tree, its own power grid up to M9 and no pins on the north edge. Ingest enters
on the west edge, the drain and the decoder result leave and return on the east edge, and clock,
resets, test, occasions and AXI4-Lite share the south edge from its west end. What the ports do is
given in *Interface of the HARQ combiner slice*, and these notes cover only what the chip needs to
place, power, clock and time the block.

``make handoff`` writes the views of the frozen block and of the ECO configuration from the final
databases and GDS that ``make gds`` and ``make eco-gds`` left, and never runs a flow itself. The
figures below are those of release 1.1, read from the views that ``make handoff`` wrote from the
release run of release 1.1 (clean checkout of bc099e1, empty build folder, record *Release run
1.1*). Release 1.0's figures are in the record *Release run 1.0*.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``harq_combiner.gds``
     - copy of the final GDS, with the kit's cells as instances and the register-file and SRAM
       cells empty, because the kit has abstracts only for them
   * - ``harq_combiner.v``
     - netlist for simulation and timing, without taps, fillers and decaps
   * - ``harq_combiner_lvs.v``
     - netlist for LVS, with every instance and the supply pins
   * - ``harq_combiner.lef``
     - abstract with the 581 signal pins, the supply pins on M9 and the obstructions of M1 to M9
   * - ``harq_combiner_pins.csv``
     - every pin with its edge, order along the edge, layer and position
   * - ``lib/harq_combiner_<corner>_<mode>.lib``
     - timing views at SS, TT and FF for the modes func and shift
   * - ``lib/harq_combiner_arcs.txt``
     - summary of the timing views' arcs, with the ports that have none
   * - ``spef/harq_combiner_<corner>.spef``
     - extracted parasitics for SS, TT and FF
   * - ``sdc/harq_combiner_<mode>_<corner>.sdc``
     - the block's constraints for each mode at SS, TT and FF, with plain port delays (section
       Constraints)

The LVS netlist is the one to compare against the chip's layout, because decaps hold devices and
taps tie the wells. The other netlist leaves out every physical-only cell.

Each timing view is written in an OpenROAD session of its own, with one corner's libraries and that
corner's parasitics, from a copy of the mode's SDC without ``set_driving_cell``. The model writer
would add the clock pin's driver to every arc, so the views leave the driver to the chip. The port
delays take no part in the model, and the SS func view written from the hand-off SDC instead was
byte for byte the one written from the mode's SDC, so the views keep the mode's SDC. The kit has one
set of extraction rules, so the three SPEF files hold the same parasitics.

Outline and pins
----------------

The die is 185.49 x 123.66 um (22,937.7 um2, 1.5:1) with the core 2.16 um inside it on every side,
181.17 x 119.34 um. Pins are placed on tracks by rules that follow the core.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Order
     - Placement
   * - West
     - 220
     - M4, M6
     - south to north: ``in_valid``, ``in_ready``, ``in_first``, ``in_last``, ``in_process``,
       ``in_rv``, ``in_offset``, ``in_rsvd``, ``in_llr[0]`` to ``in_llr[191]``
     - spread over the core height, 1.08 um in from each end
   * - East
     - 210
     - M4, M6
     - south to north: ``res_valid``, ``res_crc_pass``, ``res_process``, ``dr_valid``,
       ``dr_ready``, ``dr_first``, ``dr_last``, ``dr_process``, ``dr_llr[0]`` to ``dr_llr[191]``
     - a band centred on the core, 0.192 um apart on average
   * - South
     - 151
     - M5, M7
     - west to east: ``clk``, ``rst_n``, ``axi_rst_n``, ``axi_phase``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, ``occ_valid``, ``occ_index``, then the AXI write
       address, write data, write response, read address and read data channels
     - from 1.08 um inside the core's west edge, 0.192 um apart on average
   * - North
     - none
     -
     -
     -

Buses run from bit 0 upward, and layers alternate pin by pin, the lower layer first. Signal pins are
0.24 um deep, 0.024 um wide on M4 and M5 and 0.032 um on M6 and M7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span along the edge (um)
     - Mean step (um)
   * - West
     - 3.228 to 120.400
     - 0.5350
   * - East
     - 41.772 to 81.872
     - 0.1919
   * - South
     - 3.228 to 32.028
     - 0.1920

The west and east spans count from the die's south edge and the south span from its west edge. The
pin file gives every position, with the supply straps listed under the edge ``top`` from west to
east.

Supply
------

``VDD`` and ``VSS`` are pins on the block's top straps. Each has 17 straps on M9, 1.6 um wide, which
run the full height of the die and reach its north and south edges. The straps come in pairs, a
``VSS`` strap with a ``VDD`` strap 3.2 um east of it, and the pairs repeat every 10.8 um. The first
``VSS`` strap is centred 4.86 um from the die's west edge and the last ``VDD`` strap 180.86 um from
it.

- The chip grid must connect every strap of both nets, from a horizontal layer above M9 through V9
  vias or by M9 straps that continue them across the north and south edges.
- The sign-off's static drop of 1.95% on ``VDD`` and 2.10% on ``VSS`` (release run 1.1, 171.79 mW)
  was taken with each net fed over all of its M9 straps, against the specification's 3%. A chip
  grid that feeds fewer straps, or only their ends, has not been analysed.
- The chip routes nothing over the block on M1 to M7. On M8 and M9 the abstract leaves free only
  the space between the strap pairs.

From release 1.2 the macro clock pins are gated to lower the block's power. The power of each
release, read at sign-off at TT on the workload, is in the target table of that release's section in
*Apeldoorn-HARQ combiner slice*. The chip's power plan should take the figure of the release that it
integrates, and the drop figures above were taken at release 1.1's power.

Clock
-----

``clk`` enters at the southwest corner as the first pin of the south edge, on M5 (3.228 um from the
west edge). A root buffer stands next to the pin and drives a trunk with one repeater to
the tree's root at the core's centre. ``axi_clk`` is made inside the block by a divider flop on
``axi_phase``, which hangs on the root buffer, so the block has no AXI clock pin.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - Insertion, latest ``clk`` register, with the 5% late derate
     - 340.6
     - 268.3
     - 229.9
   * - Mean ``clk`` arrival at the registers, as the port budgets use it
     - 294.0
     - 230.1
     - 195.7
   * - Mean ``axi_clk`` arrival at the registers
     - 300.1
     - 223.8
     - 181.0
   * - Latest and earliest clock tree path in the func timing views, rising edge
     - 317.6 and 80.7
     - 251.1 and 62.4
     - 215.9 and 52.4

The insertion figures are those of the own clock script in the release run of release 1.1, where
the skew is 60.2 ps at SS and no clock pin is over the 60 ps slew limit (worst 51.4 ps at SS). The
mean arrivals are the sign-off's from the same run, and the hand-off SDC counts from them. The
earliest sink in the views is the divider flop, which is kept early on purpose and is no register
of the data paths.

From release 1.2 each of the 34 macro clock pins is driven by a clock gate of its own in the
macro's wrapper, an ``ICGx8DC_ASAP7_75t_SL`` placed beside the pin and clocked from the macro's
branch buffer. The gates add no pin and no clock, and the insertion and skew limits are unchanged.

The port budgets count from the mean arrival at the block's registers, so the chip must bring the
edge to the registers that exchange data with the block at that same time. In practice the chip's
tree reaches the block's ``clk`` pin about 294 ps (SS) ahead of its own sinks. The mean arrivals
above were taken with the SDC's ``BUFx4_ASAP7_75t_R`` driving the pin.

``axi_phase`` and resets
------------------------

``axi_phase`` gives the level of the chip's AXI clock in the next core cycle, high in the core cycle
that ends with a rising AXI edge. It must alternate on every core cycle while the block runs,
because the divider has no reset and follows it at all times. The block's ``axi_clk`` then rises on
the same ``clk`` edges as the chip's AXI clock, and the AXI4-Lite ports are timed against it. The
rules are those of *Interface of the HARQ combiner slice*, section Clocks and resets.

- ``rst_n`` and ``axi_rst_n`` are active low and may change at any time. Each passes a two-flop
  synchroniser of its own clock, so assertion and release both act on clock edges.
- Each must be held low for at least 8 ``clk`` cycles, alone or with the other.
- ``in_ready`` and ``dr_valid`` are 0 while the core is in reset and in the first cycle after it.
  The AXI readies are low while the core is in reset, and every AXI output is low while the AXI
  slave is.
- Both resets are bounded to one core period (888.9 ps) from the pin to the first synchroniser
  flop, and have no hold check.

Port budgets
------------

Input and output delays count from the mean clock arrival at the registers, as in *Specification of
the HARQ combiner slice*, section Port budgets. Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output sees 5 fF. Uncertainty is 27 ps for setup and 8 ps for hold, with 5% derates on cells
and nets.

.. list-table::
   :header-rows: 1

   * - Ports (func)
     - Clock
     - External delay, max (ps)
     - Left inside (ps)
   * - ``in_*`` inputs, ``in_ready``
     - ``clk``
     - 445
     - 417
   * - ``axi_phase``
     - ``clk``
     - 444.5
     - 417
   * - ``dr_ready``, ``dr_*`` outputs
     - ``clk``
     - 400
     - 462
   * - ``res_*``
     - ``clk``
     - 355
     - 507
   * - ``occ_*``
     - ``clk``
     - 310
     - 552
   * - ``axi_*`` inputs and outputs (1,777.8 ps)
     - ``axi_clk``
     - 710
     - 1,041
   * - ``rst_n``, ``axi_rst_n``
     - ``clk``, ``axi_clk``
     - 444.5
     - 888.9 from the pin to the synchroniser, no hold
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 444.5
     - 417

The minimum delay is 0 on every port. In shift mode ``clk`` runs at 10 ns for both domains, and
every port but the clock and the resets has 4 ns in and out. The resets keep their bound of one core
period in shift mode too.

Constraints
-----------

The chip reads ``sdc/harq_combiner_<mode>_<corner>.sdc``, one file for each of the modes func and
shift at SS, TT and FF. Each holds every constraint of the mode: the clocks, with ``axi_clk``
generated on the test-mode mux output ``_82404_/Y``, the uncertainty, the 60 ps transition limit on
the clock path, case analysis, derates, the port environment, the reset exceptions with their
reasons, propagated clocks and the port delays. It reads no other file and holds no Tcl variable,
procedure or loop.

The mode files that the flow and the sign-off read (constraints/) count the port budgets from the
mean clock arrival at the registers through the sign-off's helper. The helper names the register
whose clock arrival lies nearest the mean at that corner as the delays' reference pin, and OpenSTA
then adds that register's late clock arrival to a ``-max`` input delay and its early arrival to a
``-min`` one, and checks each output against the same arrivals. Such a file can't be read without
the helper, so ``make handoff-views`` resolves it (scripts/handoff_sdc.tcl). An OpenROAD session
reads the final database, the corner's libraries and hand-off SPEF and the mode file, as the
sign-off does, and writes every port delay as its budget plus the reference register's latency for
an input, or minus it for an output, with the late latency for ``-max`` and the early one for
``-min``. For ``axi_clk`` the latency counts from ``_82404_/Y``, because a plain delay on a
generated clock already includes the master's path to its source pin. At SS in func mode the
``in_*`` inputs thus get 758.89 ps (``-max``, 445 + 313.89) and 274.10 ps (``-min``), and the AXI
outputs 596.53 ps (710 - 113.47) and -98.35 ps. The first lines of each file name the corner, the
mean arrivals and the reference registers.

The reference registers and their latencies for the release 1.1 database (release run of release
1.1) are listed below. They are the registers that the sign-off's own SDC of each corner and mode
named in the same run, and the mean arrivals are those of section Clock.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mode
     - Clock
     - Reference register
     - Latency, late and early (ps)
   * - SS
     - func
     - ``clk``
     - ``state_read_data[11]_reg``
     - 313.89, 274.10
   * - SS
     - func
     - ``axi_clk``
     - ``u_axi_slave.read_data[1]_reg``
     - 113.47, 98.35
   * - SS
     - shift
     - ``clk``
     - ``u_control.u_process_state.g_process[11].final_decode_reg``
     - 313.83, 274.32
   * - TT
     - func
     - ``clk``
     - ``u_control.process_received[198]_reg``
     - 245.36, 214.87
   * - TT
     - func
     - ``axi_clk``
     - ``u_axi_slave.read_data[1]_reg``
     - 87.67, 76.27
   * - TT
     - shift
     - ``clk``
     - ``u_control.u_arm_queue.entries[5]_reg``
     - 245.47, 214.82
   * - FF
     - func
     - ``clk``
     - ``u_output_fifo.entries[1439]_reg``
     - 209.04, 182.37
   * - FF
     - func
     - ``axi_clk``
     - ``request_data[9]_reg``
     - 73.18, 64.01
   * - FF
     - shift
     - ``clk``
     - ``dr_llr[104]_reg``
     - 209.27, 182.15

The ``clk`` latencies count from the clock port and the ``axi_clk`` latencies from ``_82404_/Y``.

The chip must read the kit's sequential libraries without the ICG's clock arc condition
``when : "(ENA) + (!ENA * SE)";``, as the flow and the sign-off do. With ``scan_en`` held at 1 that
condition leaves every gated register without a clock in OpenSTA. This applies as well to the 34
macro clock gates of release 1.2, whose cell carries the same condition and would leave the macro
clock pins without a clock. With the kit's own files the
stand-alone read of shift mode at SS on release 1.0's database found 14,041 unconstrained endpoints
and a worst hold of +33.3 ps at another register, and func mode gave the same figures with either
set of files; this comparison was not repeated on release 1.1's database.

Stand-alone read
~~~~~~~~~~~~~~~~

``make handoff-views`` and ``make eco-handoff`` end with ``make handoff-sta``, which reads each
hand-off SDC into OpenSTA alone (``sta`` 3.1.0, not OpenROAD) with the hand-off netlist, that
corner's SPEF and the corner's libraries with the macro libraries. The read fails on any warning or
error in its log, on any finding of ``check_setup`` but unconstrained endpoints, and when its worst
setup, worst setup at an output, worst hold or count of unconstrained endpoints differs from the
mode file's own reading on the same parasitics by more than 0.01 ps. The reports are written to
``build/handoff/work/<configuration>/sta``.

The frozen block's figures from the release run of release 1.1 are given below beside the
sign-off's, which its report file gives to 0.001 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup, stand-alone (ps)
     - Worst setup, sign-off (ps)
     - Worst hold, stand-alone (ps)
     - Worst hold, sign-off (ps)
   * - func
     - SS
     - +10.24 (AXI ready outputs +20.98)
     - +10.239 (AXI ready outputs +20.976)
     - +21.87
     - +21.871
   * - func
     - TT
     - +48.57
     - +48.569
     - +13.69
     - +13.695
   * - func
     - FF
     - +62.54
     - +62.546
     - +3.35
     - +3.347
   * - shift
     - SS
     - +512.06
     - +512.063
     - +21.87
     - +21.871
   * - shift
     - TT
     - +602.54
     - +602.537
     - +13.69
     - +13.695
   * - shift
     - FF
     - +650.05
     - +650.056
     - +3.35
     - +3.347

The endpoints are those of the sign-off. The worst setup ends at
``u_control.u_process_state.g_process[55].u_process_gate.u_icg/ENA`` at SS in func mode, at
``axi_arready`` at TT and FF, and at the AXI reset synchroniser's first flop in shift mode. The worst
hold ends at the scan input of ``u_control.process_received[182]_reg`` at SS and TT and at
``u_output_fifo.entries[401]_reg/D`` at FF. ``check_setup`` finds no unconstrained endpoint in any
file.

The figures differ by at most 0.006 ps, within the rounding of the plain delays to 0.01 ps (the
reads print two decimals, so 13.695 ps shows as 13.69). The sign-off reads its own extraction and
the database rather than the netlist. The read's own comparison with the mode file's reading on the
same parasitics found at most 0.01 ps between them (func FF setup, 62.54 against 62.55 ps).

Scan and test mode
------------------

In functional operation ``test_mode`` and ``scan_en`` are held at 0. For shift both are 1.
``test_mode`` feeds ``clk`` to the AXI domain so that one clock reaches every flop, and ``scan_en``
opens every clock gate, the macro clock gates included, and selects the scan input of every flop.

- 16 chains from ``scan_in[i]`` to ``scan_out[i]``, 512 flops on chains 0 to 10 and 511 on chains 11
  to 15, as the record *Scan shift on the stitched database* lists them. The 16 chains passed the
  same shift on the final database of release 1.1's release run.
- Shift runs at 100 MHz, so a full load takes 512 cycles, about 5.1 us.
- The four reset synchroniser flops and the divider flop are not scanned, and neither are the SRAMs.
- ``scan_en`` changes only between shift cycles, one shift period (10 ns) ahead of the edge that
  uses it. The flow times it with a setup of 11 core cycles.
- Chains 1 to 5 pass from ``axi_clk`` flops to ``clk`` flops without a lockup latch. In test mode
  their hold rests on the skew between the test-mode branch and the ``clk`` tree.
- Only shift has been simulated. No capture cycle and no test patterns are delivered.

SRAM timing
-----------

The 16 register files and the two single-port SRAMs have a typical view only, which every corner
reads. The block's constraints derate their arcs by 10% early and late, so every figure that rests
on a macro arc is an estimate. That includes the accumulate loop's margin and the macros' setup and
hold (*Specification of the HARQ combiner slice*, section Accumulate loop). The SS and FF views
carry the same typical macro arcs, and the timing views leave out the derates.

Timing views
------------

The views hold, for each input, the setup and hold it needs at the ``clk`` pin and, for each
output, the delay from ``clk`` over the load. The ``clk`` pin carries the block's clock tree path,
so a chip tool can balance its tree against it. The summary file lists every port group with its
worst setup, hold and delay.

- Derates and uncertainty are not in the views, so the chip adds its own.
- Clock-to-output is the late delay of the corner only, so a hold check at the chip is optimistic
  by the spread between the block's early and late paths.
- ``VDD`` and ``VSS`` appear as input pins without arcs, where a chip library would hold them as
  supply pins.
- Drivers with nothing on their nets get no parasitics (445 dummy clock loads, 11 unused SRAM read
  bits and the unread inputs). This is expected and changes no arc.

What the views lack is listed under Open points.

ECO configuration
-----------------

The ECO configuration is the late change of *Specification of the HARQ combiner slice*, section
Repetition weighting: the two ``in_rsvd`` pins, unread in the frozen block, carry each beat's
weight, a right shift of 0 to 2 of its LLRs before they are combined. It is built on the frozen
block's final database and delivered as ``harq_combiner`` too, with its views in
``build/handoff/harq_combiner_eco`` under the same file names. The figures here are those of the
release run of release 1.1 (record *Release run 1.1*), which applied the ECO by its own scripts to
the new frozen database, and of the views written from it.

What stays:

- The outline, every pin (shape, layer, position and order), the supply pins and straps, the 18
  macros and every other placed cell of the frozen block keep their places; the ECO's own sign-off
  checks ports, pins, pin order, outline, placement and clock tree against the frozen database.
  The pin file lists the same pins at the same positions.
- The clock tree's buffers and their places are the frozen block's, with the 18 new flops hung
  on existing leaves; its wires were routed again with every other net. Insertion at SS is 341.1
  ps (axi_clk 325.5 ps) against the frozen block's 340.6 ps, and the chip's tree can be balanced to
  either.
- The port budgets and modes, the mode files in constraints/, the scan ports and the reset rules.

What changes:

- ``in_rsvd`` is read. It is sampled with the rest of the beat's tag and has the budget of the
  other ``in_*`` inputs (445 ps of external delay in func). Its pins, 27 and 28 from the south end
  of the west edge on M4 and M6, now have setup and hold arcs in the timing views.
- 1,435 cells are added (18 flops among them), 196 removed and 46 resized, against 55,540 standard
  cells; every net is routed again (37,873 nets differ from the frozen wires), so the SPEF is the
  ECO's own.
- The 18 new flops sit in the scan chains, which now hold 512 or 513 flops each; chain count,
  ports and test mode are unchanged.
- Timing at SS: setup +7.5 ps, AXI ready outputs +21.6 ps; hold +3.2 ps at FF. Power 173.12 mW
  against 171.79 mW; IR drop 1.95% on VDD and 2.10% on VSS, as in the frozen block.
- The hand-off SDC files are the ECO's own, because their port delays are resolved against its
  database. The reference registers differ, and the mean ``clk`` arrival at SS is 293.2 ps
  (``axi_clk`` 301.6 ps). Their stand-alone read gives setup +7.47 ps at SS, AXI ready outputs +21.55 ps, and hold +3.19 ps at FF, the
  sign-off's figures to 0.007 ps.

The ECO configuration passes the ``signoff`` command (SIGNOFF PASS) and every own check. Its worst
clock pin, ``clkbuf_4_12_0_g_column[2].u_column.u_wr_gate.gated_clk/A``, is 59.1 ps at SS and 59.2
ps at FF against 60 ps, on a net that the ECO routes again; the frozen block's worst is 51.4 ps.

Open points
-----------

Both configurations are signed off in the release run of release 1.1: SIGNOFF PASS from the
``signoff`` command and every own check passing at every corner and mode. Release 1.0's miss in the
frozen block's own clock check (63.6 ps at ``clkbuf_leaf_25_clk/A`` at SS against 60 ps) is
cleared; that pin reads 22.2 ps at SS in release 1.1.

*Apeldoorn-HARQ combiner slice*, section Release 1.1, lists one surviving mutant (mutant 102), an
early-count compare that no input the interface allows can reach, and the choice of four banks
against the cell count.

The views themselves have these gaps, read from their summary file.

- In func mode the AXI4-Lite ports have no arcs, apart from the three readies, which core registers
  drive. They are timed against ``axi_clk``, which the block makes inside, and the view can hang
  arcs only on a clock port. The chip takes their timing from the budget above. ``axi_rst_n`` has no
  arc for the same reason.
- In func mode ``test_mode`` and ``scan_en`` have no arcs because the mode holds them constant, and
  ``scan_in[5:1]`` have none because their chains start in ``axi_clk`` flops.
- In shift mode every ``scan_in`` and ``scan_out`` pin has an arc. Ports without one are
  ``test_mode`` and ``scan_en`` (held by the mode), ``in_rsvd``, and twelve AXI bits
  (``axi_araddr[1:0]``, ``axi_awaddr[1:0]``, ``axi_bresp[0]``, ``axi_rresp[0]``, ``axi_wdata[7]``,
  ``[15]``, ``[23]`` and ``[30:28]``). These are the inputs that the block never reads and the two
  response bits that are tied low, as the sign-off configuration lists them under its structure
  allowances, so no path starts or ends at them. The func views lack them for the same reason.
- ``in_rsvd`` has no arc in any view, because the frozen block does not read it.

Not done: the views have not been read into a chip-level timing run, the LVS netlist has not been
compared against a layout, and the abstract has not been placed in a chip floorplan. The abstract's
pins have been checked against the database, one by one, by the script that writes the pin file.
