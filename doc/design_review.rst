Korat-MC design review
======================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it step by step, recomputed its budgets across boundaries and
corners, and reported only faults that they could show with a failing case.
Every fault was then fixed in the plan, which is now *Korat-MC
specification*. Rows R10 to R13 were found later by reading the plan in the
same way. Later work that changes the architecture gets the same review, and
its rows are added here.

A fault is rated high when it gives a wrong prediction, loses data or hangs
the block in normal use, and medium when it misses a limit or would force a
late change. The last column says whether the covering test or run exists. Whether it passes is recorded with the runs, not here. The model checks
named below are self-checks of the Python reference model, and they do not
cover the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 22 8

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
     - status
   * - R1
     - A quarter-sample position reads five integer samples on each axis, so a
       16x16 block at phase (1/2, 1/4) needs 20 rows. The plan fetched 19,
       and output row 0 used a sample that was never fetched. Counted as
       latency from the first command, the worst bidirectional macroblock
       (214 word cycles) came to about 232 cycles, over the limit of 230.
     - high
     - Fetch windows of ``w + 4`` by ``h + 4``, a shifter of ``LANES + 4``
       samples and a row buffer for the extra vertical taps.
       ``hit_mb_cycles`` is a throughput figure (the longest interval between
       macroblocks sent back to back), and the read stage streams across
       block changes without bubbles.
     - ``+test=hit`` with all 16 luma phases at all 8 word alignments and
       ``FIGURE hit_mb_cycles``, and the reference model's phase cases
     - exists
   * - R2
     - A vector pointing outside the field (the first macroblock of a row
       with ``mvx`` = -9, a vector 64 pixels out, or any fractional phase at
       an edge) read bytes of the neighbouring row or of another buffer,
       where AVS repeats the edge sample. About 7.5% of the workload's
       macroblocks touch an edge.
     - high
     - The fetch planner clamps the line coordinates into the field and
       passes repeat counts with each row, and the shifter repeats the edge
       sample per lane.
     - ``+test=edges`` at every edge and corner, 1 to 64 pixels outside, luma
       and chroma, and ``+test=workload``. The reference model's own check
       ``test_edge_samples_repeat``.
     - exists
   * - R3
     - The two beats of a burst arrive while the read stage reads the same way
       in two consecutive cycles. A one-beat skid register overflows, so a
       beat is lost or the fill never completes and the queue head waits
       forever.
     - medium
     - A beat buffer of two beats. When it is full the fill takes the macro
       and the read stage waits a cycle. A line is present only after both
       beats are written.
     - Murphi model ``probe_pipeline`` with the buffer and the stall, and
       ``+test=stress`` with back-to-back beats into a way being read
     - exists
   * - R4
     - ``hresetn`` alone cleared the write FIFO's write pointer while the core
       kept an older read pointer, so the core popped stale descriptor words.
       ``rst_n`` alone replayed entries, the AHB side kept accepting writes
       during the core reset, and an AHB read during a long core reset
       stalled the bus.
     - high
     - The crossing is reset as a whole when either domain resets, each side
       taking the other's reset through a synchroniser. During a core reset
       the AHB slave answers every access at once with ERROR. Committed sets
       survive an AHB reset.
     - ``+test=ahb_reset`` with words in the FIFO, ``+test=core_reset`` in
       mid-traffic with AHB accesses during the reset, each with an access
       in the first cycle after the release
     - exists
   * - R5
     - A core reset with eight misses in flight. After the release the first
       miss reuses ARID 0, the old beats of ID 0 arrive first and fill the
       new line with wrong data.
     - high
     - ``rst_n`` is the reset of the AXI interface, so the fabric resets its
       port with it and drops the reads in flight. The integration notes say
       so and the bench memory does the same. A beat for no waiting miss
       register is accepted, dropped and counted. Busy bits that survive a
       core reset were not taken, because nothing would clear them at
       power-up.
     - ``+test=core_reset`` with eight misses out, ``+test=stray`` with an
       injected beat, and Murphi model ``miss_protocol`` with stray beats
     - exists
   * - R6
     - ``hresetn`` is released synchronously, and the master's first NONSEQ
       can come at the next edge. A two-flop resynchroniser held the slave in
       reset for that address phase, so the first write was lost with an
       OKAY response.
     - medium
     - ``hresetn`` is used directly in the ``hclk`` domain, and only the
       core takes a synchronised copy.
     - ``+test=ahb_reset`` with a write in the first cycle after the release,
       read back
     - exists
   * - R7
     - The macro input hold is 1.05 ns on ``A_DIN`` and ``A_BM`` at slow
       (0.42 ns at fast), more than the plan had assumed. About 570 live
       inputs need about 0.8 ns each, which is 3.1% of the cell area in delay
       cells and 5.5% in the drive-2 buffers left after the kit update. The
       falling-edge fallback is an RTL change, which freeze does not allow.
     - medium
     - The macro clock pins are clocked early, by about 0.7 ns at slow, from
       a short branch near the root. Hold cells cover the rest within 3% of
       the cell area (frozen) and 6% (ECO). The tags' ``A_BM`` is tied by
       writing whole tag words. The clock-tree trial decides between the
       offset and falling-edge launch before RTL freeze.
     - the clock-tree trial's run record with the offset at both corners, and
       the hold cell area of every clock-tree run and of the ECO run
     - exists
   * - R8
     - Counted from the probe's registered address, a hit reaches the filter
       after 8 cycles, against the limit of 4.
     - medium
     - The lookup is the read stage's access to the data array, which takes
       4 cycles. Reading the tags and all four ways at once would hold every
       data macro on each access and leave fills no cycle. The 8-cycle figure
       with an empty queue is stated as well.
     - RTL assertions of the hit latency in ``avs_fmc``, of the vector
       latency in ``fmc_vector`` and of the probe-to-queue timing in
       ``fmc_cache_probe``, and
       ``+test=hit``, which measures both hit figures
     - exists
   * - R9
     - A 256x48 gives 24 bits a way, but a 16-byte line on a 32-bit address
       needs 28 bits, and a hashed index did not stand for any address bits.
       Two references 256 MB apart at the same coordinates aliased and hit on
       each other's lines.
     - medium
     - The set index is address bits 11:4 XORed with a fold of higher bits,
       which is invertible, so the tag holds bits 31:12 and a valid bit.
     - ``+test=alias`` with line addresses that differ only above bit 23,
       and only in the folded bits
     - exists
   * - R10
     - A descriptor commit and a picture start of the same stream had no
       defined order, so a field could be predicted from the set meant for
       another picture.
     - high
     - One committed set per stream with a full flag. A picture start waits
       until the set is full, and a further commit stays pending until that
       start has released the set.
     - ``+test=order``. The reference model's own check
       ``test_commit_waits_for_picture_start``.
     - exists
   * - R11
     - Resetting one domain could make the other side of the register
       crossing pop stale FIFO entries, because the cleared pointer could
       arrive through its synchroniser ahead of the reset.
     - high
     - Each side takes the other's reset as a synchronised level that first
       blocks the crossing and then clears its own half. The pointer
       synchronisers are two stages longer than that level.
     - ``+test=ahb_reset`` and ``+test=core_reset``
     - exists
   * - R12
     - Two probes of one set in consecutive cycles. The second read the tag
       word before the first had written it, wrote the old tag back over the
       new line and gave a false hit later.
     - high
     - The probe bypasses its pending tag word to a following probe of the
       same set. The bypass is part of the pipeline model.
     - Murphi model ``probe_pipeline`` and ``+test=sets``
     - exists
   * - R13
     - A command that failed its check had no defined outcome, and dropping
       its macroblock would put reconstruction out of step for the rest of
       the picture.
     - high
     - Every accepted header gives its 48 beats. An error partition is
       predicted from a valid reference with a zero vector (with flat
       samples if the stream has no lists yet), and the macroblock is
       flagged in ``pred_error`` and counted in ``CMD_ERRORS``.
     - ``+test=errors``. The reference model's own checks
       ``test_bad_reference_is_substituted``,
       ``test_missing_partitions_end_at_header`` and
       ``test_stream_without_picture_is_flat``.
     - exists
