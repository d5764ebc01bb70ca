Design review
=============

The architecture was reviewed against the requirements before design work, by working concrete cases
through it. Findings 1 to 11 come from that review and were fixed in the architecture before the
RTL. Cases 12 to 17 come from a second reading of the fixed architecture, and the RTL was written
with their fixes. Each row gives the failing case, the fix, and the bench run or physical run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - A CRC pass or re-arm arrives while a repetition of the process is under way. The context held
       since the first beat still says accumulating, so the remaining beats write into a freed
       region and the last beat's write-back brings the process back to life.
     - high
     - Status, counts and an arm generation live in flops and change at once. Every beat checks
       status and generation at AG, and write-backs copy the flops.
     - cancel, arms, Murphi combine pipeline model
   * - 2
     - The AXI divider stops while ``rst_n`` is low and restarts in either phase. The AXI master can
       then launch one core period before the block captures, which leaves 152 ps inside the block
       where the 710 ps budget assumes a whole AXI period.
     - high
     - The divider registers ``axi_phase`` and never stops. Each reset alone is specified, and the
       minimum reset length covers two ``axi_clk`` edges.
     - reset_core, reset_axi, reset_both
   * - 3
     - One-beat repetitions need a state macro read and write in every cycle, and results and
       occasions, which have no ready, wait without bound behind them.
     - high
     - Dynamic state in flops, so ingest reads the macro once a repetition. Arms wait in a queue of
       four, results never use the port, and one-beat repetitions yield one cycle to a waiting
       request.
     - workload, arms
   * - 4
     - A drain reads a word one cycle after a beat's first write to it. The touched flag is set but
       the write has not landed, so the previous owner's sums go to the decoder.
     - high
     - Drain reads pass through the column bypass like beats.
     - drain, Murphi combine pipeline model
   * - 5
     - ``dr_ready`` falls with about seven drain words in flight and one port register to hold
       them.
     - medium
     - Words are issued against credits into an 8-word output FIFO at the east edge.
     - stalls
   * - 6
     - The early decode's CRC fail arrives after the final drain has started and releases the
       process while the final drain still reads it.
     - medium
     - One decode outstanding per process. A final drain waits for the early result.
     - drain, cancel, Murphi process lifecycle model
   * - 7
     - Drain scaling by a plain arithmetic shift gives 0 for +3 and -1 for -3 at a shift of 2, and
       the limits are not symmetric.
     - medium
     - Round half away from zero, symmetric limits at 127 and 31, and -32 taken as -31.
     - scaling, vectors
   * - 8
     - A 7-bit length cannot express 128 stripes, and at five banks a 14-bit offset cannot reach the
       end of a region over 102 stripes.
     - medium
     - Lengths are stored minus one, arms past row 127 are refused, and the offset width follows
       the bank count.
     - arms, vectors
   * - 9
     - A planned macro clock offset of 40 to 60 ps leaves 8 to 28 ps of the 80 ps skew budget, and
       at FF the offset shrinks to about 25 ps, so the hold cells stay anyway.
     - high
     - No planned offset. The macros hang on the register tree and two to five delay cells per
       macro input are budgeted in the pin channels.
     - clock tree run
   * - 10
     - All logic outside the columns in the west third puts that part near 73% before the clock
       tree and repair.
     - medium
     - The west part keeps only the ingest path. Other control goes to the middle band west of and
       between the columns, split by the density map.
     - trial placement
   * - 11
     - Five banks do not fit two rows of two macros in a column.
     - medium
     - The odd macro joins the north row, and the outline follows from the same utilisation. At
       the built four banks the case does not arise.
     - trial placement
   * - 12
     - An arm changes the flops on arrival while its region write waits for the macro port. The
       next cycle's first beat takes the port, reads the old base with the new generation and adds
       a whole repetition into another live process's rows.
     - high
     - An arm takes effect only in the cycle its entry is written to the state macro, with flops
       and touched flags changing at that edge. A new arm's beat reads its context no earlier than
       the next cycle.
     - arms, Murphi process lifecycle model, Murphi combine pipeline model
   * - 13
     - A process is restarted while its old decode is out, the new block is drained early, and the
       old decode's CRC pass then cancels the new block before it was decoded.
     - high
     - The decode-out flag survives a restart and a stale flag marks it. A stale result is
       discarded and counted, a started drain always runs to ``dr_last``, and the new arm's drains
       wait for the stale result.
     - cancel, vectors, Murphi process lifecycle model
   * - 14
     - A new owner's partial repetition covers words 0 to 9 of 16, and the drain sends words 10 to
       15 with the previous owner's sums.
     - high
     - The touched flag of each drain word is read at AG, and untouched words leave as zeros.
     - drain, vectors
   * - 15
     - After power-up the occasion map's valid bits are random, so an occasion that was never
       programmed arms a random process and clears the touched flags of a live region.
     - high
     - The 64 valid bits are flops cleared by ``rst_n``. The valid field in the macro is only a
       copy.
     - reset_core, vectors
   * - 16
     - ``axi_rst_n`` falls just before an ``axi_clk`` edge while a write is passed to the core. Part
       of the AXI flops take the reset, and the core, which keeps running, sees a half-cleared
       request and writes the wrong register.
     - high
     - Each reset passes two flops of its own clock without asynchronous pins, so both edges are
       synchronous and timed. The delay is included in the 8-cycle minimum.
     - reset_axi, reset_both, reset_core
   * - 17
     - ``axi_phase`` driven with the AXI clock's current level puts the block's ``axi_clk`` half an
       AXI period late, leaving 179 ps for paths signed off with 1,068 ps.
     - high
     - ``axi_phase`` is the AXI clock's level in the next core cycle, so the block's ``axi_clk``
       rises on the same ``clk`` edges as the master's.
     - axi, reset_axi
   * - 18
     - The process lifecycle model: a result arrives while the process's own drain is still being
       sent. It is taken as that drain's result, so a pass releases the process mid-drain, and the
       decoder's real result later meets a process that considers itself answered.
     - high
     - A result is accepted only after the drain's ``dr_last`` word has been taken at the port,
       otherwise it is dropped and counted as unexpected.
     - drain, arms, Murphi process lifecycle model
   * - 19
     - The process lifecycle model: after a restart with a stale decode outstanding, the new arm
       reaches its early count and its early drain is never queued.
     - medium
     - The early drain is queued at the early count in every case and starts once no decode is
       outstanding.
     - arms, Murphi process lifecycle model
   * - 20
     - A repetition straddles a re-arm of its own process. The front reads the context again for
       the tail, which is then added into the new arm's region and counted as a received repetition.
     - high
     - Only a first beat reads the context. A beat without ``in_first`` after an arm, release or
       cancel of its process, or of another process than the first beat's, is dropped.
     - cancel, Murphi process lifecycle model
   * - 21
     - Zero-delay simulation of the RTL as synthesis reads it: ``axi_clk`` is a register output, so
       an AXI register sampled a core register on the edge that changed it. A PROC_STATE read
       returned the previous answer and a write response came without a write.
     - high
     - The register answers and the core-reset view of the AXI slave change only on ``clk`` edges
       where ``axi_clk`` falls.
     - workload and reset_core on the RTL as synthesis reads it (mutant check baseline)
   * - 22
     - The AXI readies fall in the core reset through a path from a ``clk`` register to the port. A
       register launched on the edge in the middle of an AXI cycle leaves about 150 ps before the
       710 ps output budget.
     - medium
     - None yet. The path met timing at the trial placement with 5 ps to spare, and is watched at
       each later stage.
     - trial placement

Repetition weighting
--------------------

The late change was reviewed against the requirements' ECO section, using only the specification and
*Interface of the HARQ combiner slice*. Cases were worked from the ingest port, through the pipeline
and its bypass, and from the sign-off side (constraints, scan, placement and equivalence).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 23
     - The change says how the ECO is built but not how it is signed off. If the ECO's equivalence
       reference is the frozen synthesized netlist, a beat with ``in_rsvd`` at 1 and an LLR of +3
       loads +2 into an RD LLR register of the ECO netlist and +3 in the reference, so the proof
       fails on all 192 bits of those registers. Nothing says which parts of the frozen database
       must stay unchanged. A check that holds every start cell in place fails once the new cells
       push one aside, and with no check at all a moved macro goes unseen.
     - medium
     - The Delivery section states that the ECO configuration includes the frozen block's limits
       unchanged, that make synthesizes the patched copy as the equivalence reference and proves the
       ECO netlist against the patched RTL, and that the ECO starts from the frozen database with
       ports, pins, pin order and outline kept. The 18 macros' positions and orientations are
       compared with the frozen database.
     - ECO sign-off (equiv, rtl, frozen), floorplan and scan target check on the ECO database
       (planned)
   * - 24
     - ``in_rsvd`` is listed as unread at freeze, and the change gives it four flops at the port but
       no constraint. If the ECO reuses the frozen constraints, the two pins have no input delay, so
       sign-off takes them as asynchronous inputs and the new pin-to-register paths meet no budget.
     - medium
     - State that in the ECO configuration ``in_rsvd`` is an ingest input like ``in_llr``. It gets
       an input buffer at the pin, keeps the 445 ps input delay in func (417 ps inside) and 4 ns in
       shift, and is taken off the list of unread inputs. The premise of pins without input delay
       does not hold, because the frozen constraints already give ``in_rsvd`` these delays through
       their ``in_*`` pattern in func and their rule for all inputs in shift, so the ECO keeps both
       constraint files unchanged.
     - ECO sign-off (constrained, crossings, electrical, sdc, structure)
   * - 25
     - The scan plan has 7,892 flops in 16 chains, 493 to 494 a chain, with only the reset
       synchronisers and the divider outside them. The change adds 18 flops and gives no rule for
       their scan or reset. An ECO that adds plain flops, or scan flops with the scan input tied,
       leaves 18 flops outside every chain and breaks full scan.
     - medium
     - The 18 flops are scan flops without reset. The ECO script stitches them into the nearest
       chains, at most two to a chain, which gives 493 to 496 flops a chain and about 5.0 us a shift
       at 100 MHz. No reset is needed because every use of the bits is qualified by a beat valid
       that ``rst_n`` clears.
     - scan shift simulation through every chain on the ECO netlist (planned), four-state reset
       simulation on the ECO netlist (planned), floorplan and scan target check on the ECO database
       (planned)
   * - 26
     - The ECO provision keeps room in the middle band for about twenty flops. The stage table puts
       10 of the 18 in the ingest front (4 in the skid buffer and port register, 2 each in LK, AG
       and TX), which is in the west part. The 417 ps ingest budget assumes ingest inputs registered
       next to their pins. Port flops placed in the reserved room beside column 0 sit at least 45 um
       from the west edge, on a column leaf of the clock tree rather than the one the other port
       registers use.
     - low
     - Place the four port flops beside the ``in_rsvd`` pins and clock them from the leaf of the
       neighbouring port registers. The LK, AG and TX flops go beside their stage registers. Only
       the eight RA flops and the 32 lanes' select and increment go to the middle band.
     - ECO sign-off (clocks at the port registers, slack), ECO placement run record (planned)
   * - 27
     - The text says the weighted values stay within plus and minus 16 and that each lane needs an
       increment of at most five bits. At a shift of 0, +31 stays +31. At a shift of 1, +31 floors
       to +15 and the increment gives +16, which a five-bit signed increment wraps to -16, so the
       LLR is added with the wrong sign.
     - low
     - State that the weighted LLR is six bits signed (up to 31 at a shift of 0, 16 at 1 and 8 at 2)
       and that the increment is carried in six bits.
     - weight bench run with plus and minus 31 and -32 at every ``in_rsvd`` value (planned)
   * - 28
     - The interface says only that the frozen block does not read ``in_rsvd``. A source built to
       that text may tie the pins to 3. After the ECO, every repetition from that source enters at a
       quarter of its weight although the source has not changed.
     - low
     - The interface marks ``in_rsvd`` as reserved in both configurations, driven 0 where no weight
       is meant and held with the rest of the beat while ``in_ready`` is 0.
     - bench runs with ``in_rsvd`` at 0 on the ECO netlist (planned)

The following were found sound. The rounding rule and its two's-complement form agree for every
input from -32 to +31 at both shifts, and are symmetric in sign. The -32 limit makes no difference
at a shift of 1 or 2, and saturation at plus and minus 127 stays symmetric with weighted adds. Value
3 reads as 2, the smallest weight. First writes store the weighted value, also a weighted 0, and
zero the other lanes. Beats to one word one and two cycles apart, straddling beats and beats that
wrap at the region's end all combine as in sequential order, because only weighted values reach RD.
Cancel and re-arm with weighted beats in flight behave as in the frozen block. The AC step and the
latency of 8 cycles are unchanged, and the RA to RD path gains only a select and an increment inside
one column.

Clock gating of the macros
--------------------------

The clock gates of the 34 macro clock pins in release 1.2 were reviewed against the requirements and
the built database of release 1.1. Rows 29 and 30 are that review's findings 12 and 13.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 29
     - The clock tree step swaps every clock gate to ``ICGx3_ASAP7_75t_SL``, which slews at 80.7 ps
       into 23 fF and about 90 ps into a 25 fF macro clock pin with its wire, against 60 ps. Repair
       never resizes an ICG cell, and the tree's macro step would put the macro pins back on the
       ungated branch buffer.
     - high
     - The macro clock gates are ``ICGx8DC_ASAP7_75t_SL``, kept out of the tree's swap and placed
       beside their pins by the placement script. The branch buffer drives the gates' clock inputs.
     - trial through global routing, closing run of release 1.2 (own clock script at every corner
       and mode, with both pins of every macro clock gate in its list and 34 of 34 macro clock pins
       driven by their gate)
   * - 30
     - Two further power levers undo earlier fixes for about 0.1 mW each. Without the 20 ps port
       hold margin, sign-off run 11's -4.9 ps at FF on ``scan_in[10]`` comes back, and LVT clock
       buffers add about 6 ps a stage against an insertion of 340.6 of 350 ps.
     - medium
     - The tree's cells and the port margin stay as in release 1.1. Further recovery is taken only
       from data-path cells with positive slack after routing, with hold at FF read again in
       both modes after each pass.
     - closing run of release 1.2 (hold at FF in both modes, insertion at SS, power table by group)

The review found sound the enables (each gate takes exactly the enable that its macro samples,
registered a cycle earlier, with a whole cycle of setup), the behaviour of beats, drain reads,
state and map accesses, same-address reads and writes, reset in mid-traffic, cancel and scan shift,
the ECO's patches, the room for each gate within about 3 um of its pin, the insertion and skew, and
the estimate of 103 mW for the ungated macro clock pins.
