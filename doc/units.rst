Korat-MC units
==============

This page fixes the boundaries between the units of ``avs_fmc``: which module
owns which memory and register, and the signals that pass between them. The
port-level behaviour is in the interface page, and the derivations of the
sizes are in the specification.

All units run on ``clk`` with the synchronised core reset ``core_rst_n``
(asynchronous assert, synchronous release), except ``fmc_ahb_regs``, which runs
on ``hclk`` with ``hresetn``. Every valid/ready pair below follows the AXI
handshake rule. Every register bank of 16 or more flip-flops that shares a load
enable is clocked through ``fmc_clock_gate``.

.. list-table:: Modules
   :header-rows: 1

   * - module
     - owns
   * - ``avs_fmc``
     - the top: port wiring, reset synchroniser, hit latency
       assertions
   * - ``fmc_ahb_regs``
     - AHB-Lite slave on ``hclk``, write FIFO push, read request, IRQ output
   * - ``fmc_desc_regs``
     - core side of the register crossing: FIFO pop, staging set, two
       committed sets, commit pending, counters, IRQ status and enable, read
       service
   * - ``fmc_async_fifo``
     - eight-entry Gray-pointer FIFO of 44-bit register writes between the two
       domains
   * - ``fmc_cmd_in``
     - command checks, partition split, picture start sequencing
   * - ``fmc_list_build``, ``fmc_div_serial``
     - list building into the idle bank, current picture parameters of each
       stream
   * - ``fmc_vector``
     - the list table macro (``fmc_sram_64x64``), entry reads, symmetric
       vector, job generation
   * - ``fmc_fetch_plan``
     - fetch windows, clamping, one lookup a cycle, plane descriptors
   * - ``fmc_cache_probe``
     - the two tag macros (``fmc_sram_256x48``), tag read, hit and
       allocation, same-set bypass, victim choice, lookup queue, invalidation
   * - ``fmc_cache_miss``
     - eight miss registers, AXI read master, beat port register, beat
       buffer, fill writes, stray beat and error counts
   * - ``fmc_cache_read``
     - the four data macros (``fmc_sram_512x64``), queue head, read and way
       select (E1 to E3)
   * - ``fmc_align``
     - row assembly, edge repeat, E4 register at the filter input
   * - ``fmc_interp``, ``fmc_interp_lane``
     - ``LANES`` lanes of horizontal and vertical filters, row buffer
   * - ``fmc_avg``
     - the averager store (``fmc_sram_64x64``), averaging, output FIFO,
       ``pred_*`` ports, read credit for the read stage
   * - wrappers
     - ``fmc_sram_512x64``, ``fmc_sram_256x48``, ``fmc_sram_64x64``,
       ``fmc_clock_gate``, ``fmc_sync``, ``fmc_reset_sync``

Register crossing
-----------------

``fmc_ahb_regs`` pushes one word for every register write that passes its
checks: ``{haddr[11:0], hwdata[31:0]}``. ``fmc_desc_regs`` pops them in order.
A read sends ``rd_req`` (a toggle) with the address held stable, and
``fmc_desc_regs`` answers with ``rd_ack`` (a toggle) with ``rd_data`` held
stable. Each side takes the other side's reset through an ``fmc_sync`` level
(``peer_rst``) that first stops pushes, pops and handshakes and then clears
its own half of the FIFO and handshake synchronously. The FIFO pointers and
the toggles pass through synchronisers of two more stages than that level,
so a pointer that was cleared never arrives ahead of the reset that explains
it.

.. list-table:: fmc_desc_regs to the core
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``set_full[s]``
     - 2
     - committed set present for stream ``s``
   * - ``set_pic[s]``
     - 2 x 48
     - ``{height_mb[5:0], width_mb[6:0], stride[11:0], valid[7:0], type,
       parity, cur[7:0]}`` with padding, see the register fields
   * - ``set_ref[s][i]``
     - 2 x 8 x 49
     - ``{parity, d[7:0], chroma_base[19:0], luma_base[19:0]}``
   * - ``set_release[s]``
     - 2
     - pulse from the list builder: the set is consumed
   * - ``cmd_error_pulse``, ``stray_pulse``, ``axi_error_pulse``
     - 1 each
     - counter increments

Command input to vector unit
----------------------------

``part_valid``, ``part_ready`` carry one partition:

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``stream``
     - 1
     -
   * - ``x0``, ``y0``
     - 11, 10
     - luma position of the partition
   * - ``w16``, ``h16``
     - 1, 1
     - width and height are 16 (else 8)
   * - ``mode``
     - 2
     - forward, backward, symmetric, bidirectional, after error substitution
   * - ``flat``
     - 1
     - both lists empty: every sample is 128, no fetch
   * - ``fw_ref``, ``bw_ref``
     - 3, 3
     - list indices
   * - ``fw_mv``, ``bw_mv``
     - 24, 24
     - ``{mvy, mvx}`` as in the vector word
   * - ``error``
     - 1
     - the macroblock has a failed check (constant over its partitions)
   * - ``last``
     - 1
     - last partition of the macroblock

``pred_error`` must be constant over a macroblock, yet a later partition can
fail its check after earlier ones have left. So ``fmc_cmd_in`` holds a
macroblock's partitions until its last vector word (or the word that ends it)
has been checked, and only then sends them, with ``error`` set on all of them
if any check failed. It needs room for four partitions.

Picture start: ``fmc_cmd_in`` raises ``start_req`` with ``start_stream`` and
holds it until ``start_done``. ``fmc_list_build`` waits for
``set_full[s]``, builds the lists of ``s`` into its idle bank, waits for
``pipe_idle`` (vector unit, fetch planner and cache probe empty, no miss in
flight, lookup queue empty), raises ``inv_req`` to the cache probe until
``inv_done``, swaps the bank of ``s``, copies the new picture parameters of
``s`` into its current registers, pulses ``set_release[s]`` and then
``start_done``. ``fmc_cmd_in`` takes no command while ``start_req`` is
high.

.. list-table:: fmc_list_build current registers, for each stream
   :header-rows: 1

   * - signal
     - width
   * - ``cur_bank[s]``
     - 1
   * - ``cur_started[s]``
     - 1
   * - ``cur_type[s]``, ``cur_parity[s]``
     - 1, 1
   * - ``cur_fw_len[s]``, ``cur_bw_len[s]``
     - 4, 4
   * - ``cur_stride[s]``, ``cur_width_mb[s]``, ``cur_height_mb[s]``
     - 12, 7, 6

List table
----------

The list table is one ``fmc_sram_64x64`` inside ``fmc_vector``. Address
``{stream, bank, list, index}`` (list 0 forward, 1 backward). The builder
writes through ``lt_wr_valid``, ``lt_wr_ready``, ``lt_wr_addr[5:0]``,
``lt_wr_data[63:0]``; ``lt_wr_ready`` is 1 in every cycle in which the vector
unit does not use the port.

.. list-table:: List entry
   :header-rows: 1

   * - bits
     - field
   * - 63:44
     - luma base
   * - 43:24
     - chroma base
   * - 23
     - parity
   * - 22:16
     - field distance (1 to 127)
   * - 15:0
     - scale (forward entries of B fields)

Vector unit to fetch planner
----------------------------

``job_valid``, ``job_ready`` carry one prediction of one partition from one
reference. A symmetric or bidirectional partition gives two jobs, forward
first.

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``stream``
     - 1
     -
   * - ``luma_base``, ``chroma_base``
     - 20, 20
     - plane bases
   * - ``stride``, ``width_mb``, ``height_mb``
     - 12, 7, 6
     - picture parameters of the stream
   * - ``x0``, ``y0``, ``w16``, ``h16``
     - 11, 10, 1, 1
     - partition
   * - ``mvx``, ``mvy``
     - 12, 12
     - vector of this job
   * - ``pass``
     - 2
     - 0 single, 1 forward of a pair (stored), 2 backward of a pair
       (averaged)
   * - ``flat``, ``error``, ``last``
     - 1, 1, 1
     - ``last``: last job of the macroblock

From a symmetric partition's acceptance at ``part_valid`` and ``part_ready``,
its backward job's vector is registered and ready at most 6 cycles later: list
table address (E1), entry registered (E2), two multiply stages (E3, E4),
round, negate and parity offset (E5), job register (E6).

Fetch planner to cache
----------------------

``lk_valid``, ``lk_ready`` carry one lookup a cycle: ``lk_addr[31:4]`` (the
16-byte unit), ``lk_word`` (row in the unit) and ``lk_flat`` (no fetch: the
read stage delivers the word 64'h8080_8080_8080_8080). Lookups leave in the
order of the jobs, each plane's rows from top to bottom and each row's words
left to right, luma before chroma. Before the first lookup of a plane, the
planner pushes that plane's descriptor to the pixel path on ``pd_valid``,
``pd_ready``; its encoding is private to ``fmc_fetch_plan`` and ``fmc_align``.
The words of a row are the units from the word of the clamped first window
sample to that of the clamped last one.

Cache read to pixel path
------------------------

The read stage pops the head of the lookup queue once its line is present and
``pix_credit`` is 1, and registers its address (E1). The macro returns the
word, registered beside the macro (E2), the way select is registered near the
shifter (E3, ``rd_valid``, ``rd_data[63:0]``), and ``fmc_align`` registers the
aligned samples at the filter input (E4). There is no stall from E1 to E4.
``pix_credit`` comes from ``fmc_avg``: it is 1 only while the output FIFO has
room for every beat that words already sent to E1 can still produce. Each word
gives at most one beat.

The probe registers its address, reads the tags, compares and allocates, and
pushes the queue; with an empty queue and a present line, the word reaches E4
8 cycles after the probe registered its address.

Cache probe and miss
--------------------

The probe reads both tag words of a set (ways 0 to 3), hits, or allocates a
way: the first invalid way, else the first way from a rotating pointer that no
queued lookup, miss in flight or probe in progress uses. A set with every way
in use stalls the probe. On allocation it writes the set's tag word with the
new tag and hands the miss to a free miss register (``miss_valid``,
``miss_ready``, ``miss_addr[31:4]``, ``miss_way[1:0]``, ``miss_set[7:0]``,
returns ``miss_id[2:0]``). A lookup of the same set in the next cycles sees
the tag word that an earlier probe wrote, by bypass. A hit on a line whose
fill is still in flight waits on that miss register. The miss unit reports
``fill_done`` with ``fill_id`` when both beats of a line are written, which
clears the wait of every queue entry on that ID. Data macro ``w`` holds way
``w``, addressed ``{set, word}``. Invalidation writes every tag word with
valid 0, 256 cycles.
