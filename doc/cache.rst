Reference cache
===============

The reference cache holds 16 KB of reference samples in 4 ways of 256 sets,
with lines of one 16-byte unit of the frame store (8 bytes by two field rows
of the same parity). It is built from three modules. ``fmc_cache_probe``
reads the tags of every lookup, hits or allocates a way and queues the
lookup. ``fmc_cache_miss`` turns each allocation into one AXI4 burst of two
beats and writes the beats into the data macros. ``fmc_cache_read`` takes
the queue head once its line is present and reads one word from the macro of
its way.

Tags are split from the data so that misses are found early: the probe runs
ahead of the read stage by up to the depth of the lookup queue (32), and up
to eight misses are in flight behind it. The read stage touches only one
data macro per word, which leaves the other three free for fills.

Addresses and memories
----------------------

A lookup names its unit by ``lk_addr[31:4]``. The set index folds the upper
address bits into the lower ones, so that planes at 4 KB boundaries spread
over the sets, and the tag is the part above the index.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - set
     - ``addr[11:4] ^ addr[19:12] ^ addr[27:20] ^ {4'b0, addr[31:28]}``
   * - tag
     - ``addr[31:12]``
   * - tag field of a way
     - ``{valid, 3'b000, tag[19:0]}``, 24 bits
   * - replacement pointer of a set
     - bits 21:20 of way 0's field in tag macro 0
   * - tag macro ``t`` (``fmc_sram_256x48``, address = set)
     - way ``2t`` in bits 23:0, way ``2t+1`` in bits 47:24
   * - data macro ``w`` (``fmc_sram_512x64``)
     - way ``w``, address ``{set, word}``

The index is invertible for a given tag, so the miss unit gets the full line
address back as ``{tag, set ^ tag[7:0] ^ tag[15:8] ^ {4'b0, tag[19:16]}}``.
Two units that differ only above bit 23, or only in the folded bits, have
different tags and never hit on each other.

Both tag macros are read for every lookup. An allocation writes the whole
48-bit word of the victim's macro with the new tag, and macro 0 with the
set's next pointer, both in one cycle when the victim is in macro 1. Each
word is built from the probe's own read of the set, so the byte mask stays
tied. Invalidation clears the pointers with the tags.

Lookup pipeline
---------------

Take a lookup accepted at rising edge ``t`` (``lk_valid`` and ``lk_ready``
both 1 in the cycle before). With an empty cache pipeline, a present line and
``pix_credit`` at 1, it moves as follows.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - what happens
   * - ``t``
     - lookup FIFO
     - address, set, word and flat flag registered in one of four FIFO
       entries; the set drives both tag macros in the following cycle
   * - ``t+1``
     - tag read
     - both tag macros read the set
   * - ``t+2``
     - tag data
     - both ``A_DOUT`` registered as they are, beside the lookup's own FIFO
       entry (the probe register) and the ways in use in its set, gathered
       during the read
   * - ``t+3``
     - decision
     - compare, bypass, victim choice and miss hand-off done in the cycle
       before; the decision register holds way, wait, miss ID and tag
       words, and the miss unit's hand-off register holds an allocation
   * - ``t+4``
     - queue
     - tag macro written (on a miss), lookup queue entry written
   * - ``t+5``
     - E1
     - the queue head was popped in the cycle before; the data macro of its
       way registers ``{set, word}``, ``rd_issue`` is 1 in the cycle after
       this edge
   * - ``t+6``
     - E2
     - ``A_DOUT`` of that macro registered beside it
   * - ``t+7``
     - E3
     - way select registered, ``rd_valid`` and ``rd_data`` are 1 and valid
       in the cycle after this edge
   * - ``t+8``
     - E4
     - ``fmc_align`` registers the samples at the filter input

So a hit reaches the filter input 8 cycles after the probe registered its
address, and 3 cycles after the data macro registered it (E1 to E4). The
read stage has no stall from E1 to E4: ``rd_valid`` is always 1 exactly two
cycles after ``rd_issue``. A flat lookup passes through the same stages and
reads no macro, and E3 gives 64'h8080_8080_8080_8080 for it.

Probe
-----

The compare stage works on the probe register, which takes the FIFO entry
of the tag read at the edge that registers its tag data. That entry is
always the FIFO head in the compare cycle. The tag word of each macro comes
from, in this order of priority:

1. the decision register, if it writes the same set and macro at this edge;
2. the last-write register, which holds the tag write of the previous edge;
3. the tag data register.

These two writes are the only ones that can land between a probe's tag read
and its compare, so the probe always sees the tags that every earlier probe
wrote. This is the same-set bypass. ``dec_mask`` and ``last_mask`` give
the macros that each write covers, and the bypass takes a write only for
those macros. Both set compares are made during the tag read. The probe
that is in the compare at that time is the one that the decision register
will hold, and the decision register of that time becomes the last write.
The tag compare is made
against each of the three sources, and the bypass selects among the
results.

A probe hits when a valid way holds its tag. If a miss register is still
filling that way, the lookup waits on that miss register (its ``fill_done``
in the same cycle counts as already done). On a miss the probe takes the
first invalid way, or else the first way, counted from the set's own
pointer, that no queued lookup, no miss in flight and no lookup in the
decision register uses. The allocation writes the pointer of the set as the
way after the one taken, so each set replaces its ways in allocation order
and a line just filled is the last of its set to go. The probe hands the
allocation to the miss unit in the compare cycle (``miss_valid`` with
``miss_ready``), and the decision register writes the new tag words at the
next edge.

The ways in use are gathered one cycle early, while the tag macros read.
The set is known then, and the compare only has to fold in what changes at
the edge between the two cycles.

.. list-table::
   :header-rows: 1

   * - gathered during the tag read
     - folded in at the compare
   * - queue entries of the set other than the head
     - as gathered
   * - the queue head, if of the set
     - dropped if it was popped at the edge (``q_pop`` is registered)
   * - the decision register, if of the set
     - as gathered, since the queue took it at the edge
   * - which miss registers are taken in the set
     - only those still taken, with their way, so a register freed by
       ``fill_done`` at the edge drops out
   * - whether the probe in the compare has the same set
     - the decision register's way, which also covers the miss that it has
       just handed off

The same gathered registers give the hit's wait. The result equals what
the tables give in the compare cycle, and an assertion checks that on every
compare. For example, take two lookups of one line, accepted one cycle
apart into an empty cache. During the second one's tag read the first one is
in the compare, so ``dec_same`` is set. In the second one's compare the
decision register holds the first one's allocation. The bypass shows the new
line, so the second lookup hits and waits on the first one's miss register,
which it takes from the decision register since the miss unit has only just
registered the hand-off.

A probe cannot complete when:

* the queue would overflow (the queue count plus the lookup in the decision
  register is 32);
* it misses and every way of its set is in use;
* it misses and no miss register is free.

It then replays: its tag data is dropped, the FIFO read pointer goes back to
it, and it reads the tags again. The lookups behind it read again too. A
replay has no other effect, and each attempt takes three cycles. A hit is
never stalled by the ways of its set being in use. The read pointer is kept
as an entry index with a count of the entries not yet read, so a replay only
reloads it with the head.

The tag macros are single-ported. When the decision register writes a tag
word, no tag read is issued in that cycle, and the FIFO head keeps its place.
Each miss therefore costs the probe one cycle.

``lk_ready`` is 1 while the FIFO has a free entry and no invalidation runs,
so it comes from registers only.

Read stage and fills
--------------------

The read stage pops the queue head once the head does not wait and
``pix_credit`` is 1. In the same cycle the beat buffer offers its head beat
(``fill_req``, ``fill_req_way``). When both want the same data macro, the
read goes first while the buffer holds one beat, and the fill goes first when
it holds two (``fill_full``), in which case the read waits a cycle. Otherwise
both go. The chosen accesses reach the macros at the next edge: the popped
address and the granted beat's ``{set, beat}`` and data.

The probe keeps a copy of the queue head in its own registers, and the
``q_*`` ports come from that copy. At every edge the copy is loaded from the
entry that becomes the head: the same entry, or the one behind it after a
pop, or the decision register when it is pushed into that slot, with the
wait cleared by a ``fill_done`` of its miss register. The arbitration and the
data macro enables therefore start at flip-flops and not at the 32-entry
queue.

A beat grant of the second beat of a line raises ``fill_done`` with
``fill_id`` in that cycle. At the edge where the beat is written, the miss
register is freed and every queued lookup waiting on it stops waiting, so a
lookup reads its line at the next edge after the line's last write at the
earliest.

Miss unit
---------

Each of the eight miss registers owns the ARID equal to its index. The
probe's hand-off is registered in the miss unit first (the hand-off
register, also kept one-hot), and its miss register is written at the next
edge. A miss register counts as taken from the edge that loads the hand-off
register. ``miss_ready`` is 1 while a register is not taken, ``miss_id`` is
the lowest such index, and ``miss_busy``, ``miss_busy_set`` and
``miss_busy_way`` show every taken register, with the hand-off register's
set and way for the one that it holds. So the probe sees the miss registers
exactly as if the allocation had been written at the first edge.

ARs leave in allocation order through an eight-entry queue of IDs into the
AR output registers: ``araddr = {line address, 4'h0}``, ``arlen`` 1,
``arsize`` 3, ``arburst`` INCR, ``arcache`` 4'b0011, ``arprot`` 0. A
hand-off that finds the queue empty and the AR registers free goes straight
into the AR registers, so the AR is valid from the second edge after the
compare, the same as a queued one whose register was written at the first
edge.

Beats are registered at the R port. In the next cycle the port register
either moves into the beat buffer (two entries), or is dropped as a stray
beat when its RID has no register that has sent its AR. ``m_axi_rready`` is
a register that is 0 only while the port register and both buffer entries
hold beats. A beat takes its word index from the register's beat count, so
beat 0 is word 0 and beat 1 word 1, and ``rlast`` is only checked by an
assertion. ``stray_pulse`` and ``axi_error_pulse`` (any ``rresp`` other than
OKAY, stray or not) are registered one-cycle pulses. A beat with an error is
used as data.

Invalidation and reset
----------------------

``inv_req`` is held until ``inv_done``. The probe starts once ``cache_idle``
is 1 (FIFO, decision register and queue empty, no miss in flight), writes
both tag macros with 0 at one set a cycle for 256 cycles, and then raises
``inv_done`` for one cycle. ``lk_ready`` is 0 meanwhile.

The macros keep their content through a core reset and start unknown at
power-up, so the probe also clears the tags for 256 cycles after every core
reset, with ``lk_ready`` at 0. While ``rst_n`` is 0, ``m_axi_arvalid`` and
``m_axi_rready`` are 0 and every register of the three modules other than
the data paths is cleared.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two probes of one set in consecutive cycles
     - the later one sees the tag word that the earlier one writes, through
       the bypass, and allocates another way or hits the new line
   * - tag write and tag read in one cycle
     - the write goes first, the read waits one cycle
   * - miss in a set whose ways are all in use, or with no free miss
       register, or a full queue
     - the probe replays until it can complete, and lookups stay in order
   * - read and fill on one data macro
     - the read goes first while the beat buffer holds one beat; with two,
       the fill goes first and the read waits a cycle
   * - hit on a line whose fill is in flight
     - the lookup waits on that miss register and reads after both beats
       are written
   * - ``fill_done`` in the cycle of the compare, or while the lookup is in
       the decision register
     - the lookup is queued without a wait
   * - allocations in consecutive compares
     - the miss register in the hand-off register counts as taken, so the
       second allocation gets another one, and the ARs leave in allocation
       order
   * - beat for an ID whose register has not sent its AR, or is free
     - dropped and counted as stray
   * - ``inv_req`` with lookups in flight
     - the invalidation starts once they have left the queue

Ports
-----

Every module has ``clk``, ``rst_n`` (the synchronised core reset, active low,
asynchronous) and ``scan_en`` (for its clock gates). The lookup, read and
AXI ports are those of Korat-MC units and Korat-MC interface.

.. list-table:: ``fmc_cache_probe`` (parameter ``QUEUE_DEPTH``, 32)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``lk_valid``, ``lk_ready``
     - in, out
     - 1, 1
     - lookup handshake
   * - ``lk_addr``, ``lk_word``, ``lk_flat``
     - in
     - 28, 1, 1
     - unit address ``[31:4]``, row in the unit, no fetch
   * - ``inv_req``, ``inv_done``
     - in, out
     - 1, 1
     - invalidation request, one-cycle completion
   * - ``cache_idle``
     - out
     - 1
     - FIFO, decision register and queue empty, no miss in flight
   * - ``miss_valid``, ``miss_ready``
     - out, in
     - 1, 1
     - allocation hand-off, in the compare cycle, registered by the miss
       unit
   * - ``miss_addr``, ``miss_way``, ``miss_set``
     - out
     - 28, 2, 8
     - line address ``[31:4]``, way and set of the allocation
   * - ``miss_id``
     - in
     - 3
     - miss register that takes the allocation
   * - ``miss_busy``, ``miss_busy_set``, ``miss_busy_way``
     - in
     - 8, 64, 16
     - taken bit (busy, or held by the hand-off register), set
       (``[8m+7:8m]``) and way (``[2m+1:2m]``) of each miss register
   * - ``fill_done``, ``fill_id``
     - in
     - 1, 3
     - second beat of a line written at the next edge
   * - ``fill_wr_valid``, ``fill_wr_way``, ``fill_wr_set``
     - in
     - 1, 2, 8
     - fill write of this cycle, for an assertion only
   * - ``q_valid``, ``q_set``, ``q_way``, ``q_word``, ``q_wait``, ``q_flat``
     - out
     - 1, 8, 2, 1, 1, 1
     - queue head
   * - ``q_pop``
     - in
     - 1
     - the read stage takes the head

.. list-table:: ``fmc_cache_miss``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``miss_*``
     - 
     -
     - the other ends of the probe's ``miss_*`` ports
   * - ``m_axi_ar*``, ``m_axi_r*``
     - 
     -
     - AXI4 read master, as in Korat-MC interface
   * - ``fill_req``, ``fill_req_way``, ``fill_full``
     - out
     - 1, 2, 1
     - beat buffer not empty, way of its head beat, buffer holds two beats
   * - ``fill_grant``
     - in
     - 1
     - the head beat is written at the next edge
   * - ``fill_wr_valid``, ``fill_wr_way``, ``fill_wr_addr``, ``fill_wr_data``
     - out
     - 1, 2, 9, 64
     - the granted beat: way, ``{set, beat}`` and data
   * - ``fill_done``, ``fill_id``
     - out
     - 1, 3
     - the granted beat is the second of its line, and its miss register
   * - ``stray_pulse``, ``axi_error_pulse``
     - out
     - 1, 1
     - counter increments for ``fmc_desc_regs``

.. list-table:: ``fmc_cache_read``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``q_*``
     - 
     -
     - the other ends of the probe's queue head ports
   * - ``pix_credit``
     - in
     - 1
     - the pixel path has room for what a new word can produce
   * - ``rd_issue``
     - out
     - 1
     - a word was popped in the cycle before
   * - ``rd_valid``, ``rd_data``
     - out
     - 1, 64
     - E3 word, two cycles after its ``rd_issue``
   * - ``fill_req``, ``fill_req_way``, ``fill_full``, ``fill_grant``
     - in, in, in, out
     - 1, 2, 1, 1
     - the port arbitration with the beat buffer
   * - ``fill_wr_valid``, ``fill_wr_way``, ``fill_wr_addr``, ``fill_wr_data``
     - in
     - 1, 2, 9, 64
     - the granted beat for the data macros

Assertions
----------

The RTL asserts the following. The assertions are immediate assertions in
clocked blocks, so synthesis reads the RTL with ``--ignore-assertions`` or
removes them with ``chformal -remove``, and the registers that only feed them
go with them.

.. list-table::
   :header-rows: 1

   * - module
     - assertion
   * - probe
     - a lookup accepted while ``cache_idle`` is 1 and ``inv_req`` is 0
       heads the queue four cycles later, so with ``pix_credit`` at 1 and a
       present line it is popped then and reaches E1 at ``t+5``
   * - probe
     - no fill writes a way that a queued lookup reads, unless that lookup
       waits on the same miss register
   * - probe
     - the victim is never in use, tag data belongs to the FIFO head, the
       probe register holds the FIFO head, the queue head registers hold the
       head entry, and the queue never overflows
   * - probe
     - the gathered ways in use, the hit's wait and the bypass selects equal
       what the tables give in the compare cycle
   * - read
     - a head that does not wait, with ``pix_credit`` at 1, is popped unless
       a full beat buffer takes its macro, and ``rd_valid`` follows
       ``rd_issue`` by exactly two cycles
   * - read
     - a read and a fill never meet on one macro
   * - miss
     - an AR goes only for a busy register that has not sent one, so at most
       eight reads are outstanding, and a counter of ARs less completed
       lines stays at or under 8
   * - miss
     - the second beat of a burst carries ``rlast``, a fill belongs to a
       busy register, and the hand-off register names a free register

Models
------

The miss protocol and the probe pipeline were model-checked in Murphi before
the RTL, at 2 sets, 2 ways, 3 miss registers (so 3 IDs), a queue of 3 and a
beat buffer of 2. Reference cache models gives the commands, the sizes, the
run times and what each model leaves out. Both models take the victim among
the ways not in use as a free choice, which covers the per-set pointer and
any other policy. The pipeline model also holds the miss unit's hand-off
register with its direct path to the AR registers, and the ways in use
gathered during the tag read, which it checks against the direct result in
every compare. The results that shaped the design are these.

* Without the same-set bypass, two lookups of one line accepted in
  consecutive cycles into an empty cache both miss. The second chooses the
  way that the first has just taken, and its tag write would put the stale
  word back over the first one's new line while that miss still owns the
  way. The unit testbench starts with this case.
* A lookup that hits a line in flight must not wait on a ``fill_done`` that
  it missed while in the decision register, or it waits for ever.
* Stray beats after a core reset are safe only if a beat still on the wire
  arrives before its ID is used again. The post-reset tag clear gives the
  fabric 256 cycles for that, and the integration notes must require it.

Unit testbench
--------------

``tb/unit/fmc_cache_tb.sv`` runs the three modules with the SRAM models, a
behavioural AXI memory (random AR back-pressure, latencies of 1 to 60 cycles,
beats of different IDs reordered and interleaved, a phase of back-to-back
beats) and a lookup driver over a few sets with more tags than ways, with
random ``pix_credit``. It checks every word against the frame store hash, an
8-cycle latency for hits into an idle cache, that no lookup is faster than
that, that lines miss after an invalidation, a core reset with misses in
flight and a stray beat after it, and ends with ``UNIT PASS``. It is built
with Verilator:

.. code-block:: sh

   SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   verilator --binary --timing --assert -Wno-INITIALDLY -DFUNCTIONAL --top-module fmc_cache_tb \
       -Mdir build/cache/tb -o fmc_cache_tb tb/unit/fmc_cache_tb.sv \
       rtl/fmc_cache_probe.sv rtl/fmc_cache_miss.sv rtl/fmc_cache_read.sv \
       rtl/fmc_clock_gate.sv rtl/fmc_sram_256x48.sv rtl/fmc_sram_512x64.sv \
       tb/models/sg13g2_slgcp_1.sv $SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
       $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
       $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
   build/cache/tb/fmc_cache_tb

A run gives about 11,300 lookups and 4,200 ARs. The bench failed, as it
should, on three broken copies of the RTL: without the bypass (the first
case fails its victim assertion), and with a line present after its first
beat (data errors). A read stage that ignores ``fill_full`` still passes,
because the rule only keeps fills moving and no data depends on it. The
assertions on the gathered ways in use fail on copies that keep a popped
queue head, that leave out the entry pushed at the edge, or that leave the
decision register out of the hit's wait, and a copy whose bypass takes the
last write without its set compare fails the victim assertion. The queue
head copy fails its assertion when it misses the wake-up of the head or a
push into the slot behind a popped head. A copy
without the miss registers' term in the ways in use passes, because a busy
miss register's way is always also held by the lookup that waits on it, in
the decision register or the queue.

Bench outputs change 1 ns after the clock edge. Verilator evaluates the
gated clocks after the bench's own edge-time assignments, so a register
behind ``fmc_clock_gate`` would otherwise see the new value.

Trial synthesis
---------------

Each module was synthesised alone with yosys (``read_slang
--ignore-assertions``, ``synth -flatten``, ``dfflibmap`` and ``abc`` at
8.47 ns on the slow library). These are generic mapping figures without
timing repair, scan or placement.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - flip-flops
     - clock gates
     - macros
     - cell area (um2, without macros)
   * - ``fmc_cache_probe``
     - 4,769
     - 1,076
     - 39
     - 2 tag
     - about 92,400
   * - ``fmc_cache_miss``
     - 1,443
     - 677
     - 13
     - none
     - about 43,500
   * - ``fmc_cache_read``
     - 536
     - 333
     - 5
     - 4 data
     - about 20,400

Timing at placement
-------------------

The block was taken through placement (``make place``) and timed at the
slow corner with placement parasitics and ideal clocks. When the compare
used the FIFO head through its pointer, gathered the ways in use over the
queue and the misses itself and handed the miss straight to the miss
registers, it ended in the decision register, the FIFO pointers and the
miss unit's AR queue and busy bits, and it failed at the decision register.
The read stage's arbitration then also started at the queue's 32-entry
head mux. The table gives the worst slack of each group of endpoints in
that run and in the run of the present RTL. The other units changed between
the two runs too, so only the size of the change means much.

.. list-table::
   :header-rows: 1

   * - endpoints
     - before (ns)
     - now (ns)
   * - decision register tag words (``dec_wdata``)
     - -0.352
     - +0.953
   * - FIFO read pointer (``fifo_read``, now ``fifo_next_read``)
     - -0.180
     - +1.760
   * - ``fifo_count``, ``tagdata_valid``
     - -0.221
     - +1.716
   * - miss unit AR queue and busy bits
     - +0.033
     - +1.123
   * - data macro enables (``A_MEN``)
     - +0.612
     - +1.853
   * - E2 data registers, from ``A_DOUT``
     - +0.352
     - +0.523

The worst logic path left in the probe runs from the bypass selects through
the pointer bits and the victim to the new tag words. The AR queue is now
bounded by ``m_axi_arready``, which arrives 4.6 ns into the cycle. The E2
registers take the macro output alone, and the planned early clock of the
macros adds to their margin. It takes the same amount from the macro
inputs, where the enables have the least slack at +1.853 ns.
