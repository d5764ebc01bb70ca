Interface of the HARQ combiner slice
====================================

The slice soft-combines PUSCH repetitions. Beats of 32 LLRs arrive on the ingest port, are added into
eight-bit accumulators held in SRAM, and each process's region is sent to the LDPC decoder on the drain
port once it has its repetitions. The decoder's CRC result comes back on the result port. Software
arms processes, programs the configured-grant occasion map and reads status over AXI4-Lite.

This document gives what is seen at the ports and registers. A testbench can be written from it
alone. Sizes are given for ``NUM_BANKS`` = 4, the built configuration.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Processes
     - 64 (``in_process``, ``res_process``, ``dr_process``)
   * - Occasion map entries
     - 64 (``occ_index``)
   * - Banks ``NB``
     - ``NUM_BANKS``, 4
   * - Rows per bank
     - 128
   * - Word
     - 32 lanes of one eight-bit accumulator
   * - Stripe
     - one word in each bank, ``32 * NB`` LLRs
   * - Region
     - ``base`` (row 0 to 127) and ``length`` (1 to 128 stripes), ``W = length * NB`` words
   * - Expected repetitions
     - 1 to 16
   * - Offset width
     - ``OFFSET_W`` = 14 bits at three or four banks, 15 at five

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 888.9 ps. Every port except AXI4-Lite is sampled and driven on its rising edge.
   * - ``axi_phase``
     - in
     - Level of the chip's AXI clock in the next core cycle. It is high in the core cycle that ends
       with a rising edge of the AXI clock. The block's ``axi_clk`` is a register of this input, so
       its rising edges fall on the same ``clk`` edges as the chip's AXI clock. ``axi_phase`` must
       alternate every core cycle while the block runs.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk``.
   * - ``axi_rst_n``
     - in
     - Register-interface reset, active low, asynchronous.
   * - ``test_mode``
     - in
     - 0 in functional operation. 1 clocks the AXI domain from ``clk`` for scan.
   * - ``scan_en``
     - in
     - 0 in functional operation. 1 shifts the scan chains and opens every clock gate, the SRAM
       clock gates included.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Scan chains. ``scan_out`` is 0 in functional operation before scan insertion.

Each reset passes two flip-flops of its own clock, without asynchronous pins, so both its assertion
and its release act on clock edges. A reset must be held low for at least 8 ``clk`` cycles (four
``axi_clk`` cycles), alone or together with the other.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What keeps running
   * - ``rst_n``
     - Ingest, combine pipeline, process states (every process free), arm queue, occasion-map valid
       bits, drain queue, drain engine, output FIFO, configuration registers and counters.
       Accumulator, state and map SRAM contents are not cleared.
     - AXI slave. While the core is in reset, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are
       low, from the first ``clk`` edge after the reset acts on which ``axi_clk`` falls. A transfer
       that the core had not answered when the reset acted, or that was taken in the cycle before the
       readies fell, completes with SLVERR (``rdata`` 0) and has no effect.
   * - ``axi_rst_n``
     - AXI slave state. Every AXI output is low while it is in reset.
     - Core. A write that reached the core before the reset acted takes effect in full; its
       response is lost. A write that had not reached the core has no effect. No write takes
       effect in part.

The ``axi_clk`` divider is not reset and runs from ``axi_phase`` at all times. No port accepts a
transfer while the logic behind it is in reset: ``in_ready`` and ``dr_valid`` are 0 while the core
is in reset and in the first cycle after it.

From release 1.2 the clock of each SRAM port is gated inside the block with the enable that the SRAM
samples on that edge. This saves power and changes nothing at the ports.

Ingest port (west edge)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``in_valid``
     - 1
     - Beat valid.
   * - ``in_ready``
     - 1
     - Beat accepted on a rising edge where ``in_valid`` and ``in_ready`` are both 1. Driven from a
       register.
   * - ``in_llr``
     - 192
     - 32 signed six-bit LLRs. ``in_llr[6i+5:6i]`` is the LLR for circular-buffer position
       ``offset + i``. The value -32 is taken as -31.
   * - ``in_process``
     - 6
     - HARQ process.
   * - ``in_rv``
     - 2
     - Redundancy version. The ``in_rv`` of the repetition's ``in_last`` beat is kept as the
       process's last RV.
   * - ``in_offset``
     - ``OFFSET_W``
     - Circular-buffer position of ``in_llr[5:0]``, below ``32 * W``.
   * - ``in_first``
     - 1
     - First beat of a repetition.
   * - ``in_last``
     - 1
     - Last beat of a repetition.
   * - ``in_rsvd``
     - 2
     - Reserved in the frozen block, which does not read it. In the ECO configuration, the weight of
       the beat's LLRs (Repetition weight, below). It must be driven 0 wherever no weight is meant.

While ``in_valid`` is 1 and ``in_ready`` is 0 the beat must be held, ``in_rsvd`` included. The port
takes one beat per cycle. ``in_ready`` falls for one cycle only when two ``in_first`` beats come in a
row (each needs a process context read) and an arm, a drain start or a PROC_STATE read waits for
the state SRAM. With repetitions of two beats or more it stays high.

Beats of one repetition are sent in order, from ``in_first`` to ``in_last``, with no beat of another
repetition between them, and each advances the offset by 32 modulo ``32 * W``. Idle cycles may come
between the beats of a repetition. A repetition may be longer than the region and wrap onto words it
has already written. A one-beat repetition has both ``in_first`` and ``in_last``.

Placement of a beat
~~~~~~~~~~~~~~~~~~~

Position ``p`` of a region lies in word ``w = p div 32``, lane ``p mod 32``. Word ``w`` is held in bank
``w mod NB``, row ``base + w div NB``. A beat with offset ``o`` and ``s = o mod 32`` writes lanes ``s``
to 31 of word ``A = o div 32`` with ``in_llr`` lanes 0 to ``31 - s``, and lanes 0 to ``s - 1`` of word
``B = (A + 1) mod W`` with the rest. With ``s`` = 0 only word A is written.

Combining
~~~~~~~~~

A beat is combined when its process is accumulating (status ACCUMULATING or EARLY, below), the
arm that was in force when its repetition's ``in_first`` beat was taken is still in force, and its
offset is below ``32 * W``. A repetition belongs to the arm in force when its ``in_first`` beat is
taken. A beat without ``in_first`` whose process differs from that of the ``in_first`` beat before it
is not combined either. A beat that is not combined is dropped: it changes no accumulator and no
process state, and it counts in ``DROPPED_BEATS``, or in ``OFFSET_ERRORS`` where only the offset is
wrong.

Each word has a touched flag, cleared when its region is armed. A combined beat writes each of its
words as follows.

- Word not touched since the arm: the beat's lanes take the beat's LLRs and every other lane of the
  word takes 0. The word is then touched.
- Word touched: each of the beat's lanes becomes ``sat127(acc + llr)``, where ``sat127`` limits to
  -127 to +127. The other lanes keep their value.

Here ``llr`` is the beat's LLR after the -32 limit and, in the ECO configuration, after its weight
(Repetition weight, below).

Every beat sees the result of every beat accepted before it, including the beat in the cycle before.
The accumulator write happens 8 cycles after the edge on which the beat was accepted, when ingest
does not stall.

The last beat of a combined repetition increments the process's received count and sets its last
RV. When the count reaches the expected count, the process becomes FINAL and its final drain is
queued. When the count reaches ``EARLY_COUNT`` (if not 0 and below the expected count), an early
drain is queued. Beats of a FINAL process are dropped.

Repetition weight
~~~~~~~~~~~~~~~~~

This holds for the ECO configuration only. The frozen block does not read ``in_rsvd``, and its
results are those of the ECO configuration with ``in_rsvd`` at 0.

Each beat's LLRs are weighted by a right shift ``s`` that its own ``in_rsvd`` gives.

.. list-table::
   :header-rows: 1

   * - ``in_rsvd``
     - ``s``
   * - 0
     - 0
   * - 1
     - 1
   * - 2
     - 2
   * - 3
     - 2

The LLR ``x``, after -32 is taken as -31, becomes ``x`` at ``s`` = 0 and
``sign(x) * floor((|x| + 2^(s-1)) / 2^s)`` at ``s`` = 1 or 2. This is ``x / 2^s`` rounded half
away from zero, and ``-x`` always gives the negated result. For example +3 gives +2 and -3 gives -2
at ``s`` = 1, +31 gives +8 and plus or minus 1 gives 0 at ``s`` = 2, and -32 gives -16 at ``s`` = 1.
The weighted value is the ``llr`` that the rules under Combining write or add. A first write stores
it and zeros the word's other lanes also where it is 0.

The weight is read from every beat, also inside a repetition, and a repetition whose beats carry
different values is combined with each beat's own weight. It changes no other outcome. Placement,
the combining conditions, touched flags, counts, process state, drain order and scaling, and the
8-cycle write latency are the same as without it.

Drain port (east edge)
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``dr_valid``
     - 1
     - Word valid.
   * - ``dr_ready``
     - 1
     - Word taken on a rising edge where ``dr_valid`` and ``dr_ready`` are both 1. It may fall in any
       cycle, for any time.
   * - ``dr_llr``
     - 192
     - 32 signed six-bit LLRs. ``dr_llr[6j+5:6j]`` is position ``32w + j`` of the region.
   * - ``dr_process``
     - 6
     - Process of the word.
   * - ``dr_first``
     - 1
     - Word 0 of the region.
   * - ``dr_last``
     - 1
     - Word ``W - 1`` of the region.

While ``dr_valid`` is 1 and ``dr_ready`` is 0 every drain output holds its value. A drain sends
words 0 to ``W - 1`` of the region in order, one drain at a time. Pending drains start in
round-robin order of process number, after the process that drained last, which is taken as
process 0 after reset. Each lane is ``sat31(round(acc / 2^DRAIN_SHIFT))``, rounded half away from
zero and limited to -31 to +31. A word that no beat has written since the arm is sent as zeros.

A drain reads the SRAM banks that accumulation leaves free in the same cycle, so it waits while
beats use its bank. Its words see every beat combined before the drain started. While an early drain
runs, later repetitions of the same process go on, and whether a word of the early drain includes
them is free.

Only one decode per process is outstanding. A drain starts when its process has no decode
outstanding, and a started drain always runs to ``dr_last``. If the process is armed again or
released while its drain runs, the remaining words carry the correct ``dr_process``, ``dr_first``
and ``dr_last`` but their LLR values are not specified. An early drain that has not started when
the final count is reached becomes the final drain.

Decoder result (east edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``res_valid``
     - 1
     - Result valid for one cycle. There is no ready.
   * - ``res_process``
     - 6
     - Process.
   * - ``res_crc_pass``
     - 1
     - 1 when the decode passed its CRC.

A result is taken in the cycle it arrives, at any rate. It is accepted when its process has a decode
outstanding and the drain of that decode has been sent in full (its ``dr_last`` word taken in an
earlier cycle). Otherwise it is dropped and counted in ``UNEXPECTED_RESULTS``.

.. list-table::
   :header-rows: 1

   * - Outstanding decode
     - Result
     - Outcome
   * - from an earlier arm (stale)
     - pass or fail
     - Discarded, counted in ``STALE_RESULTS``. The current arm's drains may start.
   * - early
     - pass
     - Process released: status FREE, remaining beats and queued drains dropped.
   * - early
     - fail
     - Accumulation goes on. A final drain that waited for this result may start.
   * - final
     - pass or fail
     - Process released.

Occasion port (south edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``occ_valid``
     - 1
     - Configured-grant occasion, one cycle. There is no ready.
   * - ``occ_index``
     - 6
     - Occasion-map entry.

An occasion looks up its map entry. A valid entry arms its process with the entry's region and
``CG_EXPECTED`` repetitions, as an AXI arm does. An invalid entry does nothing. The arm queue holds
four arms; an occasion that finds it full is lost and counted in ``LOST_OCCASIONS``. Occasions at
most every second cycle never find it full. An occasion arms its process within 8 cycles when the
queue was empty, so the repetition's first beat must come at least 8 cycles after the occasion.

Arming and releasing
--------------------

An arm names a process, a region and an expected count. It takes effect in the cycle in which its
entry is written to the state SRAM, never earlier. In that cycle:

- status becomes ACCUMULATING, the received count 0 and the last RV 0
- the arm generation steps, so beats whose context was read before this cycle are dropped
- every word of the new region becomes untouched
- a drain of the process that is queued and not started is dropped
- a decode that is outstanding becomes stale, so its result will be discarded

An arm of a busy process restarts it. An arm whose region runs past row 127 (``base + length`` over
128) is refused, changes nothing, and counts in ``REFUSED_ARMS``. A release makes the process FREE
in the same way, without a region. Arms and releases from AXI and occasions take effect in the order
they were queued. A write to PROC_CMD that finds the arm queue full waits, without a response, until
it can be queued.

Beats already past the status check when an arm or release takes effect still write. They write
within 6 cycles, before any beat of a later arm can read or write, and the new arm starts every
word untouched, so these writes never show in a drain of the new region.

Process status
--------------

.. list-table::
   :header-rows: 1

   * - Code
     - Status
     - Meaning
   * - 0
     - FREE
     - Not armed. Beats are dropped.
   * - 1
     - ACCUMULATING
     - Armed, takes repetitions, no drain or decode of this arm pending.
   * - 2
     - EARLY
     - Armed, takes repetitions; an early drain is queued, running or being decoded.
   * - 3
     - FINAL
     - All expected repetitions received; final drain queued, running or being decoded.

The state SRAM stores the status in three bits, of which bit 2 is set while a stale decode is
outstanding. PROC_STATE gives the code in bits 1:0 with bit 2 at 0, and the stale flag in bit 3.

AXI4-Lite register interface (south edge)
-----------------------------------------

``axi_*`` ports follow AXI4-Lite, 32-bit data and 12-bit byte address, clocked by ``axi_clk`` (half
the core clock). Address bits 1:0 are ignored. The slave serves one transfer at a time and takes the
write address and data together. When a read and a write both wait, they alternate. Responses are
OKAY (0) or SLVERR (2). A write with ``axi_wstrb`` other than 4'hF, a write to a read-only register,
a read of a write-only register and any unmapped address give SLVERR and have no effect (``rdata``
0).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4851_0001
   * - 0x004
     - CONFIG
     - RW
     - [1:0] ``DRAIN_SHIFT`` (reset 0), [12:8] ``EARLY_COUNT`` (0 off, reset 0), [19:16]
       ``CG_EXPECTED`` minus one (reset 0). Other bits read 0.
   * - 0x008
     - STATUS
     - RO
     - [2:0] arms waiting in the arm queue, [8] a drain's words are still being read from the banks,
       [9] drain output FIFO not empty
   * - 0x010
     - REFUSED_ARMS
     - RC
     - [15:0] arms refused for a region past row 127
   * - 0x014
     - DROPPED_BEATS
     - RC
     - [15:0] beats dropped for status or arm generation
   * - 0x018
     - OFFSET_ERRORS
     - RC
     - [15:0] beats dropped for an offset at or past the region's end
   * - 0x01C
     - UNEXPECTED_RESULTS
     - RC
     - [15:0] results for a process with no decode outstanding
   * - 0x020
     - STALE_RESULTS
     - RC
     - [15:0] results discarded because the process was armed or released again
   * - 0x024
     - LOST_OCCASIONS
     - RC
     - [15:0] occasions lost on a full arm queue
   * - 0x040
     - PROC_CMD
     - WO
     - [5:0] process, [14:8] base, [22:16] length minus one, [27:24] expected minus one, [31] release
       (other fields ignored)
   * - 0x400 + 4i
     - OCC_MAP[i]
     - RW
     - [31] valid, [21:16] process, [14:8] length minus one, [6:0] base
   * - 0x800 + 4p
     - PROC_STATE[p]
     - RO
     - [2:0] status code, [3] stale decode outstanding, [8:4] received, [11:10] last RV, [18:12] base,
       [26:20] length minus one, [31:28] expected minus one

Counters (RC) saturate at 0xFFFF, and a write of any value clears them. A read does not clear
them. Every write has taken effect when its response is sent, a PROC_CMD arm or release included,
and a refused arm is answered with SLVERR. OCC_MAP reads zero in every field but valid while the
entry is invalid, and PROC_STATE reads zero in every field but the status code and the stale flag
while the process is FREE. The occasion-map valid bits are cleared by ``rst_n``; the other fields
are in SRAM and keep any value.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Beats to the same word in consecutive cycles
     - The second adds to the result of the first.
   * - Beats of one repetition with different ``in_rsvd`` (ECO configuration)
     - Each beat is weighted by its own ``in_rsvd``.
   * - Drain and accumulation on one bank in one cycle
     - Accumulation goes; the drain word waits for the next cycle.
   * - Arm or release against beats of its process in flight
     - Ordered by the arm's SRAM write cycle. Beats whose context was read before it and that reach
       the status check after it are dropped.
   * - CRC pass against beats of its process in flight
     - The release acts in the result's cycle; beats reaching the status check after it are dropped.
   * - AXI write of OCC_MAP[i] against an occasion for entry i
     - Ordered by the map SRAM cycle; an occasion in the same cycle as the write is looked up first
       and sees the old entry.
   * - AXI arm against occasion arm
     - Taken into the arm queue in arrival order; an occasion in the same cycle goes first.
   * - Occasions and results against a busy state SRAM
     - Results act on process state at once. Occasion arms wait in the arm queue.
   * - ``dr_ready`` low
     - Drain words wait in the output FIFO; the drain engine pauses. Accumulation is not affected.
   * - Early drain against a later repetition of the same process
     - Order free per word.
   * - ``DRAIN_SHIFT`` write during a drain
     - The drain's words switch from the old to the new shift once, at any word. Drains that start
       after the response use the new shift.
