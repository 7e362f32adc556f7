Korat-MC interface
==================

Korat-MC is the field motion compensator of an AVS+ decoder. The entropy
decoder sends it macroblock commands, it reads reference fields from the frame
store over AXI4, and it sends the prediction of every macroblock to
reconstruction. Software writes the reference descriptors of each field over
AHB-Lite. This page gives everything that is seen at the ports and in the
registers, exactly enough to verify the block from.

Ports
-----

All ports except the AHB-Lite slave and ``hresetn`` are synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 118 MHz (8.47 ns)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously, released through the
       block's own reset synchroniser
   * - ``hclk``
     - in
     - 1
     - AHB clock, 100 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - AHB reset, active low, released synchronously to ``hclk`` by the AHB
       system
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - command handshake
   * - ``cmd_data``
     - in
     - 64
     - command word
   * - ``pred_valid``, ``pred_ready``
     - out, in
     - 1, 1
     - prediction handshake
   * - ``pred_data``
     - out
     - 64
     - eight prediction samples, sample 0 in bits 7:0
   * - ``pred_last``
     - out
     - 1
     - last beat of a macroblock
   * - ``pred_stream``
     - out
     - 1
     - stream of the macroblock
   * - ``pred_error``
     - out
     - 1
     - the macroblock's command failed a check (see `Command checks`_)
   * - ``m_axi_ar*``
     - out/in
     -
     - AXI4 read address channel: ``arvalid``, ``arready`` (in),
       ``araddr[31:0]``, ``arid[2:0]``, ``arlen[7:0]``, ``arsize[2:0]``,
       ``arburst[1:0]``, ``arcache[3:0]``, ``arprot[2:0]``
   * - ``m_axi_r*``
     - in/out
     -
     - AXI4 read data channel: ``rvalid``, ``rready`` (out), ``rdata[63:0]``,
       ``rid[2:0]``, ``rresp[1:0]``, ``rlast``
   * - ``ahb_*``
     - 
     -
     - AHB-Lite slave on ``hclk``: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hwdata[31:0]``, ``hready`` in; ``hreadyout``, ``hrdata[31:0]``,
       ``hresp`` out
   * - ``ahb_irq``
     - out
     - 1
     - interrupt, level, synchronous to ``hclk``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains 0 to 6 on ``clk``, chain 7 on ``hclk``

Every handshake follows the AXI rule: a transfer happens on a rising edge
where valid and ready are both 1, a valid that is raised stays raised with its
data unchanged until the transfer, and ready may depend on valid.

Frame store
-----------

A reference field is stored as two planes, luma and interleaved chroma (Cb at
even bytes, Cr at odd bytes). Each plane is kept in 16-byte units of 8 bytes
by two field rows of the same parity. A plane starts at a 4 KB boundary
(``base``, address bits 31:12). The unit that holds field row ``y`` and byte
column ``x`` of a plane is at

``address = base * 4096 + (y >> 1) * stride * 16 + (x >> 3) * 16``

The address is taken modulo 2^32. Within the unit, field row ``y & 1`` is
the word at ``address + 8 * (y & 1)`` and byte ``x & 7`` of that word is
bits ``8 * (x & 7) + 7 : 8 * (x & 7)``. ``stride`` is the number of units in one row pair and is the same for both
planes. A luma plane has ``width_mb * 16`` bytes by ``height_mb * 16`` field
rows. A chroma plane has ``width_mb * 16`` bytes (``width_mb * 8`` CbCr pairs)
by ``height_mb * 8`` field rows.

AXI4 read master
----------------

Every read is one unit: ``araddr`` 16-byte aligned, ``arlen`` 1 (two beats),
``arsize`` 3 (8 bytes), ``arburst`` 1 (INCR), ``arcache`` 4'b0011, ``arprot``
3'b000. Beat 0 carries the word at ``araddr``, beat 1 the word at
``araddr + 8``. Up to eight reads are outstanding, each with its own
``arid``. Beats of different IDs may come back in any order and interleave.
``rready`` is deasserted only while the beat buffer is full. A beat with
``rresp`` other than OKAY is used as data and counted in ``AXI_ERRORS``.

A beat whose ``rid`` names no outstanding read is accepted, dropped and counted
in ``STRAY_BEATS``. A read counts as outstanding until its second beat has
left the beat buffer, so a beat that arrives with the ID of a read whose last
beat is still buffered is taken as data of that read; a correct fabric never
sends one, and the check is meant for beats left over from a core reset. This happens when the core is reset with reads in flight:
the AXI interface's reset is ``rst_n``, so the memory fabric must reset its
port with ``rst_n`` and drop reads in flight. While ``rst_n`` is asserted,
``arvalid`` and ``rready`` are 0.

Commands
--------

Commands are 64-bit words. Bits 63:62 give the type and bit 61 the stream
(0 main, 1 recording).

.. list-table:: Picture start (type 0)
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - 2'b00
   * - 61
     - stream
   * - 60:0
     - 0 (not checked)

.. list-table:: Macroblock header (type 1)
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - 2'b01
   * - 61
     - stream
   * - 60:59
     - partition type: 0 16x16, 1 16x8, 2 8x16, 3 8x8
   * - 58:52
     - ``mb_x``, 0 to ``width_mb - 1``
   * - 51:46
     - ``mb_y``, 0 to ``height_mb - 1``
   * - 45:0
     - 0 (not checked)

.. list-table:: Vector word (type 2), one for each partition, in partition order
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - 2'b10
   * - 61
     - stream, equal to the header's
   * - 60:59
     - partition index
   * - 58:57
     - mode: 0 forward, 1 backward, 2 symmetric, 3 bidirectional
   * - 56:54
     - forward reference index
   * - 53:51
     - backward reference index
   * - 50:48
     - 0 (not checked)
   * - 47:36
     - forward ``mvx``, two's complement, quarter samples
   * - 35:24
     - forward ``mvy``
   * - 23:12
     - backward ``mvx``
   * - 11:0
     - backward ``mvy``

Partitions are numbered in raster order: 16x8 top then bottom, 8x16 left then
right, 8x8 top left, top right, bottom left, bottom right. Partition ``k`` of
a macroblock at (``mb_x``, ``mb_y``) covers luma samples from
``x0 = 16 * mb_x + px`` and ``y0 = 16 * mb_y + py``, where ``(px, py)`` is
(0, 0), (0, 8), (8, 0) or (8, 8) as the type gives.

A forward partition uses the forward vector and reference, a backward one the
backward vector and reference. A symmetric partition uses the forward vector
and reference and a backward vector derived from them (see `Symmetric
vector`_) with the backward reference of the same index as the forward one; the
backward fields of its word are not read. A bidirectional partition uses both
vectors and both references as given. Type 3 is reserved.

Picture start
~~~~~~~~~~~~~

A picture start of stream ``s`` is accepted at once, and the commands after it
wait (``cmd_ready`` low) until the start has taken effect. It takes effect once

1. a descriptor set committed for stream ``s`` is present (see `Descriptor
   sets`_),
2. every macroblock accepted before the start has left the cache lookup, and
3. the reference lists of ``s`` have been built from that set.

The block then invalidates the whole reference cache, makes the new lists and
picture parameters current for ``s``, and releases the committed set. The
other stream's lists and parameters do not change. A picture start is the
only way to make a set current, and a set is used by exactly one picture.

Reference lists
~~~~~~~~~~~~~~~

A descriptor set has a current field (distance index ``cur``, parity, field
type P or B, ``stride``, ``width_mb``, ``height_mb``) and up to eight reference
fields (base of each plane, distance index ``d``, parity), each with a valid
bit. Distance indices count fields modulo 256. For each valid reference
field, ``f = (cur - d) mod 256`` and ``b = (d - cur) mod 256``.

- The forward list holds the references with ``1 <= f <= 127``, ordered by
  increasing ``f``. Its field distance is ``f``.
- In a B field, the backward list holds the references with ``1 <= b <= 127``,
  ordered by increasing ``b``. Its field distance is ``b``. In a P field the
  backward list is empty.
- A reference with ``f`` and ``b`` both 0 or 128 or more is in no list.
- Two valid references with the same distance index leave the order between
  them to the lower slot number first.

Each list holds at most eight entries. Since neighbouring fields alternate in
parity, this order is the AVS field parity order: in the second field of a
frame, entry 0 is the first field of the same frame.

For each forward entry ``i`` of a B field that has a backward entry of the
same index, the block computes ``recip = floor(512 / f_i)`` and the scale
``scale_i = b_i * recip``. Other entries have scale 0.

Symmetric vector
~~~~~~~~~~~~~~~~

For a symmetric partition with forward vector (``mvx``, ``mvy``), forward
entry ``i`` and backward entry ``i``:

``bx = -((mvx * scale_i + 256) >> 9)``

``ay = mvy + off(current parity, forward parity)``

``by = -((ay * scale_i + 256) >> 9) - off(current parity, backward parity)``

where ``>>`` is an arithmetic (floor) shift and ``off(c, r)`` is 0 when the
parities are equal, +2 when the current field is top (parity 0) and the
reference bottom, and -2 when the current field is bottom and the reference
top. Both results are saturated to the 12-bit range -2048 to 2047.

Command checks
~~~~~~~~~~~~~~

The command input checks every word. A failed check never loses a macroblock:
every accepted header produces exactly its 48 beats.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - header with ``mb_x >= width_mb`` or ``mb_y >= height_mb`` (before
       the first picture start of its stream both count as 0, so every
       header fails this check)
     - the macroblock is predicted as given (positions are clamped like any
       other), and every beat has ``pred_error``
   * - vector word whose index, stream or mode is wrong (index not the next
       partition, stream not the header's, mode other than forward in a P
       field), or whose reference index is not in its list (forward index for
       forward, symmetric and bidirectional; backward index for backward and
       bidirectional; for symmetric also the backward list entry of the
       forward index)
     - that partition is an error partition
   * - header or picture start while partitions of the previous macroblock
       are still missing
     - the missing partitions are error partitions and the previous
       macroblock completes, then the new word is taken as usual
   * - vector word with no header waiting, or a reserved type
     - dropped
   * - picture start of a stream whose earlier start has not yet taken effect
     - impossible, since commands wait behind a start

An error partition is predicted with a zero vector, forward mode, from forward
entry 0. If the forward list is empty, it uses backward entry 0 in backward
mode. If both are empty (no picture of that stream has started since reset),
every sample is 128. Each beat of a macroblock with an error partition or a
header error has ``pred_error`` set. Every failed check, once for each word
that fails and once for each missing partition, adds 1 to ``CMD_ERRORS`` and
sets ``IRQ_STATUS.cmd_error``.

Prediction
----------

Predictions leave in macroblock order, and within a macroblock in partition
order. Each partition sends its luma rows from top to bottom and then its
chroma rows, each row left to right in beats of eight samples. A 16-wide
partition sends two beats per luma row and two per chroma row (eight CbCr
pairs), an 8-wide one a beat for each. Every macroblock has 48 beats, and
``pred_last`` marks the 48th. ``pred_stream`` and ``pred_error`` are constant
over a macroblock.

Sample arithmetic
~~~~~~~~~~~~~~~~~

In what follows ``P(x, y)`` is a sample of the reference plane with ``x`` and
``y`` first clamped into the plane (0 to width - 1 and 0 to height - 1). The
vector is split into integer and fractional parts by ``ix = mvx >> 2``,
``fx = mvx & 3`` for luma and ``ix = mvx >> 3``, ``fx = mvx & 7`` for chroma,
and the same for ``y``.

**Luma.** The kernels over five taps ``K[p][0..4]`` are

.. list-table::
   :header-rows: 1

   * - phase ``p``
     - taps
     - first tap at
   * - 0
     - 0, 0, 128, 0, 0
     - -2
   * - 1
     - -1, -2, 96, 42, -7
     - -2
   * - 2
     - 0, -16, 80, 80, -16
     - -2
   * - 3
     - -7, 42, 96, -2, -1
     - -1

They come from the AVS filters: the half sample (-1, 5, 5, -1) / 8 and the
quarter sample (1, 7, 7, 1) / 16 between an integer and a half sample, folded
into one kernel. For the output sample at (``x``, ``y``) of the block, with
``X = x + ix`` and ``Y = y + iy`` and first taps ``tx``, ``ty`` of phases
``fx``, ``fy``:

``H(j) = sum over k of K[fx][k] * P(X + tx + k, Y + ty + j)``

``pred = clip(0, 255, (sum over j of K[fy][j] * H(j) + 8192) >> 14)``

The four positions with both phases odd (e, g, p and r of AVS) are not
filtered twice. Each is the rounded mean of the nearest integer sample ``D``
and the unrounded centre half sample ``J``, with ``W`` = (-1, 5, 5, -1):

``J = sum over j, k of W[j] * W[k] * P(X - 1 + k, Y - 1 + j)``

``pred = clip(0, 255, (64 * D + J + 64) >> 7)``

``D`` is ``P(X, Y)`` at (1, 1), ``P(X + 1, Y)`` at (3, 1), ``P(X, Y + 1)``
at (1, 3) and ``P(X + 1, Y + 1)`` at (3, 3). For example, the 16x16
macroblock at ``mb_x`` 2, ``mb_y`` 1 with forward vector (5, 5) into a plane
at base 0x200 with stride 16 and 8 by 4 macroblocks starts its first luma
beat with 0xa54a7b5556615bd9.

The fetch window of a ``w`` by ``h`` block is therefore ``w + 4`` by
``h + 4`` samples, starting at ``(x0 + ix + tx, y0 + iy + ty)``.

**Chroma.** A partition of ``w`` by ``h`` luma samples has a chroma block of
``w / 2`` by ``h / 2`` pairs at ``(x0 / 2, y0 / 2)``. With ``Q(c, u, v)`` the
component ``c`` (0 Cb, 1 Cr) of pair ``u`` in row ``v``, clamped by pairs, and
``U = u + ix``, ``V = v + iy``:

``G(j) = (8 - fx) * Q(c, U, V + j) + fx * Q(c, U + 1, V + j)``

``pred = ((8 - fy) * G(0) + fy * G(1) + 32) >> 6``

The window is ``w / 2 + 1`` pairs by ``h / 2 + 1`` rows.

**Bidirectional.** A symmetric or bidirectional partition is predicted from
both references as above, to ``f`` and ``b``, and sends ``(f + b + 1) >> 1``.

Registers
---------

The AHB-Lite slave decodes ``haddr[11:2]``; ``haddr[1:0]`` and ``hsize``
must address a whole word (``hsize`` 2 and ``haddr[1:0]`` 0), and any other
access gets an ERROR response. ``hburst`` and ``hprot`` are not used. An
address that the map does not list reads 0 and ignores writes. Bits that a
register's fields do not list read 0 and are ignored on writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 32'h4B4D_0100
   * - 0x004
     - ``STATUS``
     - RO
     - bit 0 set committed for stream 0, bit 1 for stream 1, bit 2 commit
       pending, bit 3 write FIFO empty, bits 5:4 lists current (a picture has
       started) for streams 0 and 1
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - bit 0 ``cmd_error``, bit 1 ``stray_beat``, bit 2 ``axi_error``, bit 3
       ``commit_taken``
   * - 0x00C
     - ``IRQ_STATUS``
     - RO, W1C
     - the same bits, set by the events, cleared by writing 1
   * - 0x010
     - ``COMMIT``
     - WO, reads 0
     - bit 0 stream; commits the staging set to that stream
   * - 0x014
     - ``CMD_ERRORS``
     - RO
     - count of failed command checks, saturates at 2^32 - 1
   * - 0x018
     - ``STRAY_BEATS``
     - RO
     - count of dropped AXI beats
   * - 0x01C
     - ``AXI_ERRORS``
     - RO
     - count of beats with an error response
   * - 0x040
     - ``PIC_FIELD``
     - RW
     - bits 7:0 ``cur``, bit 8 parity (1 bottom), bit 9 field type (0 P,
       1 B), bits 23:16 reference valid bits (slot 0 in bit 16)
   * - 0x044
     - ``PIC_SIZE``
     - RW
     - bits 11:0 ``stride``, bits 22:16 ``width_mb``, bits 29:24
       ``height_mb``
   * - 0x080 + 16 i
     - ``REF_LUMA[i]``
     - RW
     - bits 19:0 luma base (address bits 31:12), slot ``i`` = 0 to 7
   * - 0x084 + 16 i
     - ``REF_CHROMA[i]``
     - RW
     - bits 19:0 chroma base
   * - 0x088 + 16 i
     - ``REF_FIELD[i]``
     - RW
     - bits 7:0 ``d``, bit 8 parity

``ahb_irq`` is 1 while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are both
set. The staging registers (``PIC_*``, ``REF_*``) read back what was written.

Descriptor sets
~~~~~~~~~~~~~~~

Software writes a whole set into the staging registers and then writes
``COMMIT`` with the stream. The block keeps one committed set for each stream.
When a commit arrives and the stream's committed set is free, the staging set
is copied into it at once. When it is still full (its picture start has not
yet taken effect), the commit stays pending (``STATUS`` bit 2) until the start
releases the set, and the staging set is copied then. Software must therefore
not write the staging registers or ``COMMIT`` while ``STATUS`` bit 2 is 1. It
writes the next set once it has read bit 2 as 0. Writes to ``IRQ_ENABLE`` and
``IRQ_STATUS`` are applied at once whether or not a commit is pending.

For example, with set A of stream 0 committed and its picture start still to
come, software writes set B and ``COMMIT`` = 0, which is pending. It can
acknowledge and mask interrupts without wait states, and it writes set C once
the start has taken A, B has been copied and ``STATUS`` bit 2 reads 0.

If software breaks this rule, a staging write made while a commit is pending
goes into the set that the pending commit copies. A ``COMMIT`` written while
another is pending waits in the write FIFO until the pending commit has been
taken, which can take a whole picture. Every write after it waits too, and
once the FIFO is full the AHB slave adds wait states.

A picture start that finds no committed set for its stream waits for one.
``commit_taken`` is set each time a set is released by its picture start.
Commits must come in the order of the picture starts that use them, across
both streams, because the next set of either stream can't be written while a
commit is pending.

Writes and reads
~~~~~~~~~~~~~~~~

Register writes reach the core through an eight-entry FIFO in order, and the
core applies one a cycle. A write gets its OKAY in the data phase with no wait
state unless the FIFO is full. It stays full for more than a few cycles only
while a ``COMMIT`` waits behind a pending commit. A write to ``IRQ_STATUS`` or
``IRQ_ENABLE`` reaches ``ahb_irq`` a few ``hclk`` cycles after its OKAY.

A read is answered by the core through a request and acknowledge handshake,
with wait states. A read waits until every earlier write has been applied,
except writes held behind a waiting ``COMMIT``. Such a read returns the
registers as they are, so ``STATUS`` can always be polled.

Resets
------

``rst_n`` alone resets the core: the command input, the lists, the cache, the
AXI master, the prediction output and the committed and staging sets. While it
is asserted, ``cmd_ready``, ``pred_valid``, ``m_axi_arvalid`` and
``m_axi_rready`` are 0, and the AHB slave answers every access at once with an
ERROR response. The ERROR responses start up to two ``hclk`` cycles after
``rst_n`` falls, so a write answered OKAY just before then is lost with the
core state. They last until 2 ``clk`` and 4 ``hclk`` cycles after the release
(one ``hclk`` cycle more where the synchroniser resolves late), about 56 ns at
the rated clocks, and the slave then adds wait states for 4 ``hclk`` cycles
while the crossing recovers. After the release, no picture has started, no set
is committed, and the first command is accepted on the first cycle in which
``cmd_ready`` is 1.

A read that is still in its wait states when ``rst_n`` is asserted ends with
ERROR, unless the core had already served it. It then ends with OKAY and the
value that the register held when it was served, since the reset does not
change the served word. It never ends with OKAY and any other value.

``hresetn`` alone resets the AHB slave and the whole register crossing: writes
still in the FIFO are lost, and a read in progress is abandoned. The core
keeps running, and its committed sets, staging set, counters and lists are
kept. A transfer in the first cycle after ``hresetn`` is released is served
normally.

When either reset is asserted, the crossing is reset on both sides: each side
takes the other side's reset through a synchroniser, first stops using the
crossing and then clears its half. While the crossing recovers, the AHB slave
adds wait states. ``ahb_irq`` follows ``IRQ_STATUS`` after a few ``hclk``
cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two commits, or a commit and register writes
     - in FIFO order. A commit copies the staging set when the stream's set
       is free, so a staging write made while it is pending is copied too
       (see `Descriptor sets`_)
   * - a commit and a picture start of the same stream
     - a start uses the set that was committed before it took effect; a
       commit that finds the set full waits for that start
   * - a picture start and commands of the other stream
     - commands accepted before the start complete with the old lists; the
       start takes effect only after they have left the lookup
   * - register read and register write to the same address
     - in bus order, except behind a ``COMMIT`` that waits for a pending
       commit (see `Writes and reads`_)
   * - list table: the vector unit's read and the list builder's write
     - the read goes first; the builder writes only the bank that is not
       current, so the order does not change a result
   * - tag memory: lookups of the same set in consecutive cycles
     - the later lookup sees the tags that the earlier one wrote
   * - data memory: a fill beat and a lookup read of the same way
     - the read goes first while the beat buffer has room; when the buffer is
       full the beat is written and the read waits one cycle. A lookup never
       reads a line before both of its beats are written
   * - averager store: a forward word written and a backward word read
     - in the order of the prediction stream, so a partition's backward pass
       reads the forward pass of the same partition

Test vectors
------------

The reference model writes the stimulus and expected output of each test case
to ``tests/cases/NAME/`` as text for ``$readmemh``, one hexadecimal word a
line. The first line of each file is the number of words that follow.

.. list-table::
   :header-rows: 1

   * - file
     - word
   * - ``ahb.hex``
     - register writes in order: bits 43:32 address, bits 31:0 data
   * - ``cmd.hex``
     - command words in order
   * - ``exp.hex``
     - expected beats in order: bit 66 ``pred_stream``, bit 65 ``pred_error``,
       bit 64 ``pred_last``, bits 63:0 ``pred_data``

The frame store content is a fixed hash of the byte address ``a``: with
``h = (a * 32'h9E37_79B1) mod 2^32``, the byte is ``(h >> 24) ^ (h >> 11)``
taken modulo 256.
