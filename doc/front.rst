Control front end
=================

The control front end turns macroblock commands and register writes into
prediction jobs for the fetch planner. It contains the command input
(``fmc_cmd_in``), the list builder with its serial divider
(``fmc_list_build``, ``fmc_div_serial``), the vector unit with the list table
(``fmc_vector``), and the register path: the AHB-Lite slave on ``hclk``
(``fmc_ahb_regs``), the crossing (``fmc_async_fifo``) and the core side of the
register map (``fmc_desc_regs``). Everything except ``fmc_ahb_regs`` and the
write half of the crossing runs on ``clk`` with the synchronised core reset.
The port-level behaviour is specified in the interface page and the unit
boundaries in the units page. This chapter describes how these units meet
them.

Command input
-------------

Every accepted command word is first registered. ``cmd_ready`` depends only
on registers: it is 1 when the input register is empty, the core has left
reset and no picture start is waiting (``start_req`` low). So the port takes
at most one word every two cycles, which is far more than the 2 to 5 words of
a macroblock need in its roughly 200 cycles.

The registered word is then handled according to the state:

.. list-table::
   :header-rows: 1

   * - state
     - word
     - action
   * - idle
     - picture start
     - ``start_req`` is raised with ``start_stream`` until ``start_done``
   * - idle
     - header
     - checked against ``cur_width_mb`` and ``cur_height_mb`` of its stream,
       the macroblock opens
   * - idle
     - vector word, reserved type
     - dropped
   * - collecting
     - vector word
     - checked, stored in the next of four partition slots
   * - collecting
     - reserved type
     - dropped
   * - collecting
     - header, picture start
     - the missing partitions are marked failed, the macroblock is sent, and
       the word stays in the input register to be handled again in the idle
       state
   * - sending
     - any
     - waits in the input register

A vector word is checked against the lists of the header's stream: its index
must equal the number of partitions already stored, its stream must be the
header's, a P field allows only forward mode, and its reference indices must
be below ``cur_fw_len`` and ``cur_bw_len`` as the interface page lists (for a
symmetric partition the forward index must also be below ``cur_bw_len``). A
failed word still fills its slot, so a macroblock never loses a partition.

Once the last partition is stored (or the macroblock is closed early), the
partitions leave in order on ``part_*``, each with ``part_error`` set if the
header or any partition failed. A failed partition is replaced on its way
out: forward mode with a zero vector from forward entry 0, else backward mode
from backward entry 0, else ``part_flat``. Partition offsets and sizes are
derived from the partition type and the slot number, so ``part_x0`` and
``part_y0`` are exact even for a header that failed its position check.

``cmd_error_inc`` is registered and carries the number of failed checks of
the previous cycle: 1 for a failed header, a failed vector word or a dropped
word, and the number of missing partitions (up to 4) when a macroblock is
closed early. Dropped words are counted, since they are rows of the checks
table. ``cmd_idle`` is 1 when no word and no partition is held, which is
always the case while ``start_req`` is high.

For example, an 8x8 header followed by one vector word and then a new header
gives four partitions, the last three as forward entry 0 with a zero vector,
all with ``part_error``, and ``CMD_ERRORS`` grows by 3.

List builder
------------

A picture start of stream ``s`` runs this sequence:

1. wait for ``set_full[s]``, and register the distance and list of every
   slot in the cycle that sees it,
2. rank the valid references of each list, one slot a cycle,
3. write every listed slot into the idle bank of ``s`` at its rank, a
   forward entry with a backward partner after a division and a multiply,
4. wait for ``pipe_idle``,
5. raise ``inv_req`` until ``inv_done``,
6. swap ``cur_bank[s]``, load the current registers of ``s`` and pulse
   ``set_release[s]``,
7. pulse ``start_done``.

For each slot ``i`` the builder computes ``f = (cur - d) mod 256`` with one
subtractor. The slot is forward when ``f`` is 1 to 127, and backward (B fields
only) when ``f`` is 129 to 255, because then ``b = 256 - f`` is 127 down to 1.
The 7-bit distance of the slot is ``f`` or ``b``. The distances and list bits
of all eight slots are registered once, so the ranking, the partner search and
the divider start from registers rather than from the stream multiplexer in
front of 392 bits of the committed sets. The set cannot change before the
builder releases it. The rank of slot ``i`` is the number of slots ``k`` of
the same list with a smaller distance, or the same distance and ``k < i``.
This gives increasing distance with ties to the lower slot, as the interface
page orders them.

The forward entry of rank ``r`` has a partner when some backward slot has
rank ``r``. For such an entry the divider computes ``recip = floor(512 / f)``
and the entry's scale is ``b * recip`` with ``b`` the partner's distance. The
partner's distance is registered when the division starts, and the product
is registered in the cycle after the divider is done, so the 7 by 10
multiply has a cycle of its own and the entry register only selects it. The
product is at most 127 * 512 = 65024 and fits the 16-bit scale field. All
other entries have scale 0. The entry written is ``{luma_base, chroma_base,
parity, distance, scale}`` at address ``{s, ~cur_bank[s], list, rank}``.
Entries beyond a list's length are left as they were, since the checks never
let an index reach them.

``fmc_div_serial`` is a restoring divider with a 10-bit dividend and a 7-bit
divisor. It shifts one quotient bit in per cycle, so ``done`` rises 11 cycles
after the cycle with ``start`` (10 steps and the result cycle).

Cycle count
~~~~~~~~~~~

With ``L`` listed slots and ``P`` forward entries that have a partner, the
build takes

``cycles = 1 + 8 + 8 + L + 12 * P + 1``

from the cycle in which ``set_full[s]`` rises to ``inv_req``, when
``pipe_idle`` is already high and the list table port is free: one cycle to
see the set, 8 rank cycles, one decision cycle per slot, one write cycle per
listed slot, 12 cycles per division (11 for the divider and one for the
product register) and one cycle to see ``pipe_idle``. Each write can be
delayed by a vector unit read. A B field with 4 forward and 4 backward
references is the worst case, with 74 cycles. The hand-worked picture of the
unit bench (7 listed, 3 divisions) takes 61 cycles, which the bench checks.
If the set is already committed when ``start_req`` rises, one more cycle is
added. Invalidation, swap and ``start_done`` follow.

.. list-table:: Current registers, one bank per stream
   :header-rows: 1

   * - signal
     - meaning
   * - ``cur_bank[s]``
     - bank holding the current lists, toggled at each start
   * - ``cur_started[s]``
     - a picture of ``s`` has started since the core reset
   * - ``cur_type[s]``, ``cur_parity[s]``
     - field type (1 B) and parity (1 bottom) of the current field
   * - ``cur_fw_len[4s+3:4s]``, ``cur_bw_len[4s+3:4s]``
     - list lengths, 0 to 8
   * - ``cur_stride[12s+11:12s]``, ``cur_width_mb[7s+6:7s]``,
       ``cur_height_mb[6s+5:6s]``
     - picture parameters

Vector unit
-----------

The vector unit takes a partition only when its pipeline is empty and its
two-entry job queue has room for every job of the partition (two for a
symmetric or bidirectional partition, else one). From there the partition
runs with no stall, which is what makes the vector latency a fixed number.
Counted in clock edges after the edge that accepts the partition (edge 0):

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work
   * - 0
     - accept
     - partition register, first list table address registered
   * - 1
     - E1
     - macro captures the first address, the second address (pairs) is
       registered
   * - 2
     - E2
     - first entry registered straight from ``A_DOUT``, macro captures the
       second address
   * - 3
     - E3
     - forward (or single) job queued, backward entry registered, four
       partial products ``mvx * scale[7:0]``, ``mvx * scale[15:8]`` and the
       same for ``mvy``, and the offset term ``off(c, fw) * scale``
   * - 4
     - E4
     - products summed with the offset term and the rounding constant 256,
       ``off(c, bw)`` registered
   * - 5
     - E5
     - arithmetic shift by 9, negate, subtract the registered ``off(c, bw)``
       from ``by``, saturate to 12 bits
   * - 6
     - E6
     - backward job queued

Writing ``ay * scale`` as ``mvy * scale + off * scale`` keeps the adder out of
the multiplier input, so each stage is a 12 by 8 multiply or a three-input
30-bit add. ``off(c, bw)`` is registered at E4 because, taken straight from
the stream's parity multiplexer, it put that multiplexer in front of the
23-bit negate and saturation of E5. The first read is the forward entry, or
the backward entry for a backward partition. A pair reads backward entry
``fw_ref`` (symmetric) or ``bw_ref`` (bidirectional) second. A flat partition
reads nothing and gives one job with ``job_flat``. Its ``job_luma_base`` and
``job_chroma_base`` are not defined. An assertion in ``fmc_vector`` checks
that the backward job of every pair is queued within 6 cycles of its
acceptance.

The single-port list table gives the vector unit priority. ``lt_wr_ready`` is
the inverse of the registered read enable, so the builder writes in every
other cycle. The macro output goes only to the entry register, which is
clocked through its own gate so that no multiplexer sits on ``A_DOUT``.

Jobs leave from the queue head. ``job_stride``, ``job_width_mb`` and
``job_height_mb`` are taken from the current registers of the job's stream,
which cannot change while a job is queued because a start waits for
``pipe_idle``. ``vec_idle`` is 1 when the pipeline and the queue are empty.

Worked example
~~~~~~~~~~~~~~

The bench's picture A has ``cur`` 10, top parity, B field, and eight
references:

.. list-table::
   :header-rows: 1

   * - slot
     - ``d``
     - parity
     - list, rank
     - distance
   * - 0
     - 7
     - bottom
     - forward 2
     - 3
   * - 1
     - 9
     - bottom
     - forward 0
     - 1
   * - 2
     - 12
     - top
     - backward 1
     - 2
   * - 3
     - 11
     - bottom
     - backward 0
     - 1
   * - 4
     - 3
     - bottom
     - forward 3
     - 7
   * - 5
     - 13
     - bottom
     - backward 2
     - 3
   * - 6
     - 9
     - top
     - forward 1
     - 1
   * - 7
     - 10
     - top
     - none
     - 0

Slots 1 and 6 tie at ``f`` 1 and slot 1 goes first. The scales are
1 * 512 = 512, 2 * 512 = 1024, 3 * 170 = 510 and 0. A symmetric partition
with forward index 2 and vector (37, -21) uses slot 0 (bottom, so
``off(c, fw)`` is +2) and slot 5 (bottom, ``off(c, bw)`` is +2):
``bx = -((37 * 510 + 256) >> 9) = -37`` and
``by = -((-19 * 510 + 256) >> 9) - 2 = 19 - 2 = 17``. With forward index 1
and (-2048, 2047) both results saturate, to (2047, -2048).

Register path
-------------

``fmc_ahb_regs`` samples an address phase when ``hsel``, ``htrans[1]`` and
``hready`` are 1. The data phase then runs one of these responses:

.. list-table::
   :header-rows: 1

   * - case
     - response
   * - core in reset (``x_peer_rst``), or ``hsize`` not 2, or ``haddr[1:0]``
       not 0
     - ERROR: one cycle with ``hreadyout`` 0 and ``hresp`` 1, then one with
       both 1
   * - write
     - ``{haddr, hwdata}`` is pushed and OKAY given in the same cycle, with
       wait states while the FIFO is full or the crossing recovers
   * - read
     - one wait state, then ``rd_req`` toggles, and wait states until the
       synchronised ``rd_ack`` matches it. ``rd_data`` is captured into the
       ``hrdata`` register and OKAY follows in the next cycle
   * - core reset (``x_peer_rst``) during the waits, before the acknowledge
       matches
     - ERROR

``rd_data`` is loaded at the edge that toggles ``rd_ack`` and has no reset.
The acknowledge needs four ``hclk`` edges to cross and ``x_peer_rst`` two or
three after the core reset, so a core reset just after that edge can still
let the read end with OKAY. It then returns the word as served, because
``rd_data`` loads only when a read is served, even though its clock gate is
open during the reset.

The core side pops one word a cycle, and each popped write goes to the
staging set, ``IRQ_ENABLE``, ``IRQ_STATUS`` (write 1 to clear) or
``COMMIT``. Only the listed fields are stored, so other bits of the staging
registers read as 0. A popped ``COMMIT`` copies the staging set into the
stream's committed set in the same cycle if that set is free or released in
the same cycle. Otherwise it sets ``pending`` and the copy is made in the
cycle in which ``set_release`` frees the set, from the staging set as it is
then. While ``pending`` is set, only a ``COMMIT`` at the head of the FIFO is
held (``wr_pop`` is 0). Every other write is popped and applied, staging
writes too, so software must not write the staging set while ``STATUS`` bit
2 is 1. The held ``COMMIT`` is popped in the cycle after the release, and
the writes behind it wait until then.

For example, with set A of stream 0 committed and its start not yet taken,
``COMMIT`` = 0 for set B sets ``pending``. A write of 1 to ``IRQ_STATUS`` is
then applied in the next cycles, and so would be a staging write, which B
would then carry. When the start releases A, B is copied in the same cycle.
A ``COMMIT`` written before then waits at the head of the FIFO, is popped in
the cycle after the release and is then pending behind B.

An interrupt event in the same cycle as a write clearing it is kept.
``irq_level`` is registered and reaches ``ahb_irq`` through a two-stage
synchroniser.

The three counters (``CMD_ERRORS``, ``STRAY_BEATS``, ``AXI_ERRORS``) take
their increments (``cmd_error_inc``, ``stray_pulse``, ``axi_error_pulse``)
into a register beside them, so a counter moves one cycle after its event and
its clock gate is enabled straight from that register. Synthesis builds
adders as ripple chains, and a 32-bit one from another unit's register did not
fit the cycle. So each counter is split in two 16-bit halves. The lower half
adds the increment. The upper half keeps its value plus one and an all-ones
flag in registers, and a carry out of the lower half selects the value plus
one, or all ones for the whole counter when the flag is set. A read always
sees a whole count, because both halves change at the same edge.

.. list-table:: Counter registers, each of the three
   :header-rows: 1

   * - register
     - width
     - contents
   * - ``low_q``
     - 16
     - count bits 15:0
   * - ``high_q``
     - 16
     - count bits 31:16
   * - ``high_plus_q``
     - 16
     - ``high_q + 1``
   * - ``high_full_q``
     - 1
     - ``high_q`` is all ones

A read request is served in a cycle in which nothing is popped
(``read_done`` is ``SERVE_WAIT`` and not ``wr_pop``). That is once the FIFO
is empty as seen by the core, or at once while a ``COMMIT`` waits at its
head. The core waits one cycle after it sees the request toggle before it
looks at the FIFO. Since the request toggles at least one ``hclk`` cycle
after the last push and both travel through synchronisers of the same
length, that cycle covers the case where the pointer settles one ``clk``
cycle later than the toggle.

.. list-table:: Committed set layout
   :header-rows: 1

   * - signal
     - bits
   * - ``set_pic[48s+47:48s]``
     - 7:0 ``cur``, 8 parity, 9 type, 17:10 valid, 29:18 ``stride``, 36:30
       ``width_mb``, 42:37 ``height_mb``, 47:43 zero
   * - ``set_ref[49(8s+i)+48:49(8s+i)]``
     - 19:0 luma base, 39:20 chroma base, 47:40 ``d``, 48 parity

Register crossing and resets
----------------------------

``fmc_async_fifo`` holds eight 44-bit entries, written on ``hclk`` and read on
``clk`` through a multiplexer on the read pointer. The write and read
pointers are 4-bit Gray counters, and the request and acknowledge toggles of
reads pass through the same module. All four travel through four-stage
synchronisers.

Each side learns of the other side's reset in two steps. A reset
synchroniser clocked by its own clock and reset by the other side's reset
(``core_rst_caught``, ``ahb_rst_caught``) catches even a short pulse, and a
two-stage level synchroniser gives ``peer_rst``, which changes only on the
side's own clock edges. While ``peer_rst`` is 1 the side holds its half
clear: no pushes, pops or toggles in that cycle, and its pointer, toggle and
read state are cleared at the edge. Because the pointer synchronisers are two
stages longer than ``peer_rst``, the cleared pointer of the resetting side
always arrives after ``peer_rst`` and is never taken as a real pointer.

Two further rules make a short reset safe. After its own reset, a side also
holds its half clear until it has seen the other side's clear level
(``core_clear_seen`` on the ``hclk`` side, ``ahb_clear_seen`` on the ``clk``
side), which shows that the other half has
been cleared. And every clear is stretched by four cycles, the length of the
pointer synchronisers, so values that were sampled before the other half was
cleared have left the synchronisers before they are used. While its half is
clear the AHB side adds wait states, and while the core is in reset it
answers with ERROR. The FIFO entries have no reset, because the core may still
pop an entry in the two or three cycles before it sees ``hresetn``. For the
same reason ``rd_data`` has no reset: the acknowledge of a read that the core
served just before its reset may still reach the AHB side ahead of
``w_peer_rst``. The read address is the other way round. ``hresetn`` clears
``data_addr`` while the core may be serving a read from it, but the AHB side
then abandons that read and starts none until the core half has been cleared,
so a word served from the cleared address is never captured.

.. list-table:: Crossing signals
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``w_push``, ``w_data[43:0]``, ``w_full``
     - AHB side, FIFO
     - write port. ``w_full`` is also 1 while the AHB half is clear
   * - ``w_clear``, ``w_peer_rst``
     - FIFO, AHB side
     - AHB half held clear, core in reset
   * - ``w_rd_req``, ``w_rd_ack``
     - AHB side, FIFO
     - request toggle out, synchronised acknowledge in
   * - ``r_pop``, ``r_data[43:0]``, ``r_empty``
     - FIFO, core side
     - read port. ``r_empty`` is also 1 while the core half is clear
   * - ``r_clear``, ``r_rd_req``, ``r_rd_ack``
     - FIFO, core side
     - core half held clear, synchronised request, acknowledge toggle
   * - ``rd_addr[11:0]``, ``rd_data[31:0]``
     - AHB side to core, core to AHB side
     - held stable across the handshake, so they cross without synchroniser

hresetn alone
~~~~~~~~~~~~~

This is the bench run with ``hresetn`` low for three ``hclk`` cycles and a
write whose address phase is in the first cycle after the release. Times are
from the falling edge of ``hresetn``, and each row gives the state after that
clock edge.

.. list-table::
   :header-rows: 1

   * - time (ns)
     - ``hclk`` side
     - ``clk`` side
   * - 0
     - ``hresetn`` falls: write pointer, toggle and read state cleared,
       ``w_clear`` 1
     -
   * - 6.6
     -
     - ``ahb_rst_caught`` 1 (asynchronous)
   * - 23.5
     -
     - ``peer_rst`` 1, ``r_clear`` 1, pops stop
   * - 30.0
     - ``hresetn`` rises, write on the bus
     -
   * - 32.0
     -
     - read pointer and acknowledge cleared
   * - 39.9
     - address phase taken, data phase waits (``w_clear``)
     -
   * - 48.9
     -
     - ``ahb_rst_caught`` 0
   * - 59.9
     - ``core_clear_seen`` 1
     -
   * - 65.9
     -
     - ``peer_rst`` 0, clear stretched by 4 cycles
   * - 69.9
     - clear seen, stretched by 4 cycles
     -
   * - 99.7
     -
     - ``r_clear`` 0
   * - 109.9
     - ``w_clear`` 0, write pushed with OKAY (6 wait states)
     -

Words that were still in the FIFO are lost, and the committed sets, the
staging set, a pending commit, the counters and the lists are kept. Words
that the core popped before 23.5 ns were applied.

rst_n alone
~~~~~~~~~~~

This is the bench run with ``rst_n`` low for about 200 ns in mid-traffic and a
write whose address phase is in the first cycle after the release. Times are
from the edge of ``rst_n`` in question.

.. list-table::
   :header-rows: 1

   * - time (ns)
     - ``hclk`` side
     - ``clk`` side
   * - 0 (fall)
     -
     - ``core_rst_n`` falls with ``rst_n``: the whole core and the read half
       are reset, ``cmd_ready`` 0
   * - 26.6 (fall)
     - ``w_peer_rst`` 1: every access gets ERROR, AHB half clear
     -
   * - 36.6 (fall)
     - write pointer cleared
     -
   * - 0 (rise)
     - write on the bus
     -
   * - 9.9 (rise)
     - address phase taken, ERROR
     -
   * - 19.3 (rise)
     -
     - ``core_rst_n`` rises through the reset synchroniser
   * - 36.2 (rise)
     -
     - ``peer_rst`` 0
   * - 44.7 (rise)
     -
     - ``ahb_clear_seen`` 1, clear stretched by 4 cycles
   * - 59.9 (rise)
     - ``w_peer_rst`` 0, clear stretched by 4 cycles, accesses wait
     -
   * - 78.5 (rise)
     -
     - ``r_clear`` 0
   * - 99.9 (rise)
     - ``w_clear`` 0, the retried write is served
     -

A write accepted in the two or three ``hclk`` cycles between the fall of
``rst_n`` and ``w_peer_rst`` gets OKAY and is lost with the core state. After
the release no set is committed, no picture has started, and the first
command is taken in the first cycle in which ``cmd_ready`` is 1.

.. list-table:: What each reset clears
   :header-rows: 1

   * - state
     - ``rst_n``
     - ``hresetn``
   * - command input, partition buffer, list builder, vector unit, lists
     - cleared
     - kept
   * - staging set, committed sets, pending commit, counters, IRQ registers
     - cleared
     - kept
   * - AHB slave state, FIFO pointers, read handshake
     - cleared (AHB half after ``w_peer_rst``)
     - cleared (core half after ``peer_rst``)
   * - FIFO entries, ``rd_data``
     - kept
     - kept

Timing exceptions for the crossing
----------------------------------

The constraints need these paths between the two clocks, and no others:

.. list-table::
   :header-rows: 1

   * - path
     - reason
   * - ``hresetn`` and ``core_rst_n`` to the reset pins of the other side's
       catch synchroniser
     - asynchronous reset of a reset synchroniser
   * - Gray pointers, toggles and clear levels to the first synchroniser stage
     - single-bit or Gray-coded crossings
   * - FIFO entries to the core side, ``rd_addr`` to the core read
       multiplexer, ``rd_data`` to the ``hrdata`` register
     - held stable by the protocol for at least the synchroniser length, so
       a maximum delay of one destination period is enough

Verification
------------

``tb/unit/fmc_front_tb.sv`` drives all seven modules together with the core
reset synchroniser, a job sink with random back-pressure, ``pipe_idle`` in
random cycles and ``inv_done`` five cycles after ``inv_req``. Its times are in
picoseconds. It is built with Verilator:

.. code-block:: sh

   SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
       --timescale 1ps/1ps --top-module fmc_front_tb -Mdir build/front/tb -o fmc_front_tb \
       tb/unit/fmc_front_tb.sv rtl/fmc_reset_sync.sv rtl/fmc_sync.sv rtl/fmc_clock_gate.sv \
       rtl/fmc_ahb_regs.sv rtl/fmc_async_fifo.sv rtl/fmc_desc_regs.sv rtl/fmc_cmd_in.sv \
       rtl/fmc_list_build.sv rtl/fmc_div_serial.sv rtl/fmc_vector.sv rtl/fmc_sram_64x64.sv \
       tb/models/sg13g2_slgcp_1.sv $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
       $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
   build/front/tb/fmc_front_tb

It ends with ``UNIT PASS`` after 799 checks:

.. list-table::
   :header-rows: 1

   * - area
     - checks
   * - serial divider
     - ``floor(512 / f)`` for every ``f`` from 1 to 127, 11 cycles each
   * - lists
     - every entry of the example above, a P field of stream 1, a B field
       with only backward references, build time of 61 cycles
   * - jobs and vectors
     - all five modes, 8x8 partition offsets, the two symmetric examples
       above, saturation
   * - checks
     - wrong index, wrong stream, backward mode in a P field, missing
       backward partner, position error, one and three missing partitions,
       dropped words, a stream with no picture (flat), ``CMD_ERRORS`` and
       ``IRQ_STATUS`` after each
   * - registers
     - ID, STATUS, read back, halfword and unaligned ERROR, W1C and
       ``ahb_irq``, counters
   * - counter halves
     - a carry of 3 into the upper half of ``CMD_ERRORS`` during the command
       checks, two successive carries and a carry to the top value in
       ``STRAY_BEATS`` and ``AXI_ERRORS``, saturation of all three. The
       bench presets the counter registers with ``force`` for these, since
       counting to them would take too long
   * - commit and start
     - a start waits for its commit, a commit waits behind a full set while
       a W1C and ten ``IRQ_ENABLE`` writes are applied without wait states
       and ``ahb_irq`` falls, reads during a pending commit, a staging write
       behind the pending commit that reaches its picture (size), a second
       ``COMMIT`` and the writes after it held until the start, with wait
       states once the FIFO is full, and the lists and field of the pending
       set
   * - resets
     - ``hresetn`` alone with a ``COMMIT`` and three words in the FIFO, a
       write in the first cycle after ``hresetn`` read back, a one-cycle
       ``hresetn`` during a read, ``rst_n`` alone in mid-traffic with ERROR
       at once and ``cmd_ready`` 0, a write in the first cycle after
       ``rst_n``, the first command after it

Mutants of the RTL (rounding constant, vector latency, pending commit, rank
tie order, substitution mode, missing-partition count, and for the counters
and the registered stages a lost upper-half carry, a value plus one that never
moves, an all-ones flag that never sets, saturation that wraps, the scale or
the backward offset left out) each made the bench fail. Two mutants survive:
the divider's sign taken from bit 7 instead of bit 8 of the difference, which
gives the same result for every input, and dropping the wait for the other
side's clear after an own reset, which the four-cycle stretch covers at the
nominal clock ratio of 118 and 100 MHz.

The bench runs on Verilator only. No Icarus four-state run and no gate-level
simulation of these modules has been made yet.
