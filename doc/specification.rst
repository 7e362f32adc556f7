Korat-MC specification
======================

Korat-MC (top module ``avs_fmc``) is the field motion compensator of our AVS+
broadcast decoder. The entropy decoder hands it one command per macroblock.
The block looks up the reference fields named by the command in its own
16 KB cache, fetches missing lines from the frame store over a 64-bit AXI4
read master, interpolates the samples and sends the prediction to
reconstruction, eight samples a beat. Software describes the reference fields
of every picture over AHB-Lite, and the block builds the AVS field reference
lists from that. One instance serves two 1080i streams (main and recording).
The block is built on IHP SG13G2 and runs at 118 MHz (8.47 ns) at the slow
corner. It is closed on the installed kit as ``avs_fmc`` and then carried
through the late kit update by ECO as ``avs_fmc_eco``.

What is seen at the ports and registers is specified in *Korat-MC
interface*, and the boundaries between the modules in *Korat-MC units*. This
page explains how the block works and derives its sizes and margins. The units
are described in detail in *Reference cache*, *Command, list and register
units* and *Pixel path*, and the implementation in *Physical flow*.

Pipeline
--------

The design is one flat level with the modules below. A partition goes through
them in this order, and every step after the command input takes one lookup
or one sample row at a time without waiting for the whole partition.

.. list-table::
   :header-rows: 1

   * - step
     - module
     - job
     - rate or latency
   * - command input
     - ``fmc_cmd_in``
     - checks the command words and splits a macroblock into partitions
     - one word every two cycles
   * - register crossing
     - ``fmc_ahb_regs`` (``hclk``), ``fmc_async_fifo``, ``fmc_desc_regs``
     - AHB-Lite slave, staging and committed descriptor sets, counters
     - eight-entry write FIFO
   * - list builder
     - ``fmc_list_build``, ``fmc_div_serial``
     - builds the forward and backward field lists of a stream at its picture
       start, with distances, reciprocals and symmetric scales
     - once per picture, in the background
   * - vector unit
     - ``fmc_vector``
     - reads the list entries, derives the symmetric backward vector, sends
       one job per reference
     - backward vector within 6 cycles
   * - fetch planner
     - ``fmc_fetch_plan``
     - turns a job into line lookups row by row, clamped into the field
     - one lookup a cycle
   * - cache probe
     - ``fmc_cache_probe``
     - tag read, hit or allocation, lookup queue
     - 4 cycles to the queue
   * - cache miss
     - ``fmc_cache_miss``
     - eight miss registers, AXI read master, beat buffer, fills
     - eight reads outstanding
   * - cache read
     - ``fmc_cache_read``
     - reads one way's data macro and selects the word (E1 to E3)
     - one word a cycle
   * - row alignment shifter
     - ``fmc_align``
     - assembles ``LANES`` + 4 aligned samples and repeats edge samples (E4)
     - one word a cycle
   * - interpolator
     - ``fmc_interp``, ``fmc_interp_lane``
     - luma four-tap half and quarter sample filters, chroma bilinear eighth
       sample, with a row buffer for the vertical taps
     - ``LANES`` samples a cycle
   * - averager and output
     - ``fmc_avg``
     - stores the forward block, averages the backward block into it, sends
       the beats
     - one beat a cycle

``LANES`` is 6, the smallest value allowed (see `Interpolator lanes`_). Every
macro, clock gate and synchroniser sits behind a wrapper
(``fmc_sram_512x64``, ``fmc_sram_256x48``, ``fmc_sram_64x64``,
``fmc_clock_gate``, ``fmc_sync``, ``fmc_reset_sync``). We keep the design flat
because its 49,744 logic cells and eight macros fit one run on our machines,
and a partition boundary would cut the bus from the cache to the interpolator,
which is the tightest path in the block.

One bidirectional macroblock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As an example we follow a symmetric 16x16 macroblock of stream 0 at
(``mb_x``, ``mb_y``) = (10, 5) in a B field, with forward vector
(``mvx``, ``mvy``) = (6, -3) in quarter samples.

The command is two words, the header and one vector word. ``fmc_cmd_in``
checks both and sends one partition to the vector unit. The vector unit reads
forward entry ``i`` and backward entry ``i`` of the stream's current lists and
multiplies the forward vector by the entry's stored scale, so the backward
vector is ready 6 cycles after the partition was accepted. It then sends two
jobs, forward first.

For the forward job the luma vector splits into an integer part of (1, -1) and
phases (2, 1). The luma window is 20 by 20 samples starting at (159, 77), so
each row spans byte columns 159 to 178, which are the four units 19 to 22.
The planner makes 20 rows of 4 lookups, then the chroma window of 9 pairs by
9 rows at byte column 160, which is 3 units a row, so 27 lookups. That is 107
lookups for the job, one a cycle.

The probe reads the tags of each line's set. A hit goes straight into the
lookup queue. A miss allocates a way, writes the new tag, and takes a free
miss register, which sends the AXI read with its own index as ARID. The two
beats come back about 20 cycles later, wait in the beat buffer and are
written into the way's data macro, and the queue entries waiting on that miss
register are then released. The read stage pops the queue head once its line
is present, reads the word (E1 to E3), and ``fmc_align`` registers the aligned
samples at the filter input (E4).

The interpolator turns the 20 input rows into 16 output rows of 16 luma
samples, then 8 rows of 8 CbCr pairs. The averager stores the forward job's 48
words without sending them. The backward job runs the same way from the
backward reference, and each of its output words is averaged with the stored
forward word and sent as a beat. The 48th beat carries ``pred_last``. With
every line present, the two jobs take at most 214 read cycles, and the last
beat leaves a few pipeline stages after the last read.

Sizes and budgets
-----------------

Throughput
~~~~~~~~~~

A hit costs one read cycle per 64-bit word, so the throughput is set by the
number of words in the fetch windows. A luma window of ``w + 4`` by ``h + 4``
samples at byte offset ``o`` (0 to 7) in its first unit spans
``ceil((o + w + 4) / 8)`` words a row. A chroma window of ``w / 2 + 1`` pairs
starts at an even offset, so 18 bytes always span 3 words and 10 bytes
always span 2. The worst counts per reference are:

.. list-table::
   :header-rows: 1

   * - partition type
     - luma words
     - chroma words
     - total
   * - 16x16
     - 20 rows x 4 = 80
     - 9 rows x 3 = 27
     - 107
   * - 16x8 (two)
     - 2 x 12 rows x 4 = 96
     - 2 x 5 rows x 3 = 30
     - 126
   * - 8x16 (two)
     - 2 x 20 rows x 3 = 120
     - 2 x 9 rows x 2 = 36
     - 156
   * - 8x8 (four)
     - 4 x 12 rows x 3 = 144
     - 4 x 5 rows x 2 = 40
     - 184

A bidirectional 16x16 macroblock therefore needs at most 2 x 107 = 214 word
cycles, against the specification's 230. The 16 cycles of margin are only
available if the read stage streams across row, plane and job changes without
a bubble, and the lookup queue is there to keep it fed.

The sustained budget comes from the two streams. A 1080i frame is coded as
1920 x 1088 samples, which is 120 x 68 = 8,160 macroblocks, and each field
has half of them, 4,080. Two streams at 50 fields per second need
2 x 4,080 x 50 = 408,000 macroblocks a second, so at 118 MHz each macroblock
may take 118,000,000 / 408,000 = 289 cycles. The specification's sustained
goal of 280 cycles leaves about 3% of margin on that. Note that the same
arithmetic at 60 fields per second gives 241 cycles, so the block serves two
streams at 50 fields per second, not at 60.

On the sustained mix (described under `Verification`_) the workload run
of the testbench measures 175 cycles a macroblock in P fields and 328 in B
fields, misses included, and 251 over the whole mix. The 280-cycle goal
therefore holds as an average over that mix of P and B fields. A long run
of B fields takes more than 280 cycles a macroblock, the more so when its
partitions often use their second references.

Miss registers
~~~~~~~~~~~~~~

With smooth motion a bidirectional macroblock brings about 64 new lines (per
reference two new columns of units, 11 units tall in luma and 5 in chroma).
The bench memory answers 20 cycles after the address and gives one beat a
cycle. A miss register is then held for about 24 cycles, from its AR through
the port registers to the second fill write, so with ``N`` registers the fill
rate is about ``N`` lines per 24 cycles. Eight registers give about one fill
every 3 cycles, so 64 lines take about 195 cycles, which fits under the 214
cycles of reads and lets fills and reads overlap. Four registers would need
about 385 cycles and miss the 280 goal. Eight also matches the 3-bit ARID,
since a miss register's index is its ID.

Lookup queue
~~~~~~~~~~~~

The probe must run ahead of the read stage by a whole miss round trip, so that
a line's fill is back by the time its lookup reaches the queue head. The fill
is present about 28 cycles after its probe (the 24 cycles of its miss register
and 4 in the probe), and the read stage takes one entry a cycle, so the queue
must hold about 28 entries to hide one miss. We take at least 32. The same
depth also lets the probe find its eight misses ahead, since at about one new
line per 3.3 lookups eight misses are spread over about 27 lookups.

Beat buffer
~~~~~~~~~~~

The two beats of a burst can arrive back to back while the read stage reads
the same way in both cycles. A one-beat skid register then overflows (see
*Korat-MC design review*), so the beat buffer holds two beats. The read has
priority while the buffer has room, and when the buffer is full the fill takes
the macro and the read stage waits a cycle.

Cache size and ways
~~~~~~~~~~~~~~~~~~~

A 16x16 luma window of 20 by 20 samples covers at most 4 by 11 units, which
are 44 cache lines, and its chroma window 3 by 5 units, 15 lines. A
bidirectional macroblock therefore touches at most 2 x (44 + 15) = 118 lines
(about 1.9 KB), and its neighbour along the row reuses the overlapping
columns. Keeping the reuse between macroblock rows would need the windows of a
whole row, about 120 x 64 lines x 16 bytes = 120 KB, which we don't try. So
the cache only has to hold the windows of the last few macroblocks of each
reference with room for the pan and the motion spread. Four 512x64 macros give
4 ways x 256 sets x 16 bytes = 16 KB, which holds about eight such windows.

We use four ways for three reasons. Up to four reference fields are read near
the same time (two per stream where the streams interleave). A way that a
queued lookup or a miss in flight still uses cannot be evicted, so a set needs
spare ways to avoid stalling the probe. And with one way per data macro the
read stage holds exactly one macro per access, which leaves the other three
free for fills.

Hit latency
~~~~~~~~~~~

The specification's 4-cycle hit latency is counted from the read stage's
registered lookup address (set, way, word) to the filter input register.

.. list-table::
   :header-rows: 1

   * - stage
     - register
   * - E1
     - the data macro captures the address
   * - E2
     - read data registered beside the macro pins
   * - E3
     - way select registered near the shifter
   * - E4
     - aligned samples registered at the filter input

The tag check runs ahead in the probe. A lookup that read the tags and all
four ways together would hold every data macro on every access and leave no
cycle for the roughly 128 fill beats of a bidirectional macroblock. Counted
from the probe's registered address instead, a hit on an empty queue reaches
E4 after 8 cycles. Both figures are checked by an RTL assertion and by the
testbench.

Vector latency
~~~~~~~~~~~~~~

A backward vector is registered at most 6 cycles after its partition is
accepted by the vector unit: list table address (E1), entry registered (E2),
two multiply stages (E3, E4), round, negate and parity offset (E5), and the
job register (E6). The list builder stores ``scale = b x floor(512 / f)`` in
each forward entry, so only one multiply by the vector remains in this path.
The vector unit has priority on the list table's single port, and the list
builder writes its idle bank in the other cycles.

Interpolator lanes
~~~~~~~~~~~~~~~~~~

``LANES`` may be 6 to 12 after trial synthesis, and 8 was planned. A luma
output row of 16 samples needs 3 or 4 read cycles, and a chroma row of 8 pairs
needs 3. With 6 lanes the interpolator still finishes a 16-sample row in 3
cycles, so from 6 to 12 lanes the cache's 64-bit read port, not the lanes,
sets the rate. Fewer than 6 lanes would make the filter the bottleneck. The
number of lanes sets most of the logic area, and the synthesised block came
out well above the size estimate even at 6 lanes, so the RTL is frozen with
``LANES`` at 6.

Logic size
~~~~~~~~~~

The requirements estimate the block at about 31,000 cells. Synthesis gives
49,744 logic cells, 877,956 um2 at the slow corner, counted without
buffers, tie cells and macros, which is 60% over the estimate, so the size
target is missed (listed in ``signoff/pending``). In all, synthesis gives 59,152
cells, or 59,144 without the eight macros. The other 9,400 are 159
buffers and 9,241 tie cells, one for each constant pin (7,650 on the reset
pins of flip-flops without a reset, 1,552 on macro pins and 39 others).

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - cells
     - flip-flops
     - area (um2)
     - share
   * - ``u_cmd_in``
     - fmc_cmd_in
     - 544
     - 324
     - 17,833
     - 1.1%
   * - ``u_ahb_regs``
     - fmc_ahb_regs
     - 104
     - 51
     - 3,008
     - 0.2%
   * - ``u_crossing``
     - fmc_async_fifo
     - 479
     - 396
     - 20,276
     - 1.0%
   * - ``u_desc_regs``
     - fmc_desc_regs
     - 3,319
     - 1,506
     - 90,313
     - 6.7%
   * - ``u_list_build``
     - fmc_list_build, fmc_div_serial
     - 2,883
     - 307
     - 40,848
     - 5.8%
   * - ``u_vector``
     - fmc_vector
     - 4,020
     - 481
     - 58,270
     - 8.1%
   * - ``u_fetch_plan``
     - fmc_fetch_plan
     - 3,077
     - 525
     - 49,527
     - 6.2%
   * - ``u_cache_probe``, ``u_cache_miss``, ``u_cache_read``
     - fmc_cache_probe, fmc_cache_miss, fmc_cache_read
     - 7,922
     - 2,105
     - 157,945
     - 15.9%
   * - ``u_align``
     - fmc_align
     - 5,178
     - 690
     - 73,174
     - 10.4%
   * - ``u_interp``
     - fmc_interp, fmc_interp_lane
     - 17,166
     - 2,412
     - 246,247
     - 34.5%
   * - ``u_avg``
     - fmc_avg
     - 4,751
     - 1,833
     - 117,829
     - 9.6%
   * - shared
     - cells that feed two or more of the units above
     - 285
     - 0
     - 2,386
     - 0.6%
   * - others
     - fmc_reset_sync (u_core_reset), logic that feeds only ports
     - 16
     - 4
     - 299
     - 0.0%
   * - total
     -
     - 49,744
     - 10,634
     - 877,956
     - 100%

The interpolator with its six lanes is a third of the logic and the cache a
sixth. Synthesis flattens the design and names only the flip-flops, clock
gates and macros after their RTL instances, so the table counts those by the
prefix of their names. Every other cell is given to the unit whose named
cells its output reaches through unnamed cells, which is the unit whose
registers it computes. A cell whose output reaches two or more units is
counted as shared, and one that feeds only output ports goes to others with
the core reset synchroniser. The table is the output of
``flow/count_units.py`` on the synthesised netlist (``1_synth.v``).

``make targets`` reports the logic count against the estimate, and as a
guard, not the size target, holds the count of the synthesised and of the
final netlist to 48,963 within 3%, the count that the fixed outline was
sized for. At the mean logic cell area of the floorplan (20.5 um2), 3% of
the cells is 0.88 point of starting utilisation, so a netlist within that
range keeps the outline at 56% within 1 point.

Memories
--------

The block has eight single-port macros. Every one is reached only through its
wrapper, which ties the BIST pins inactive, ``A_DLY`` high and ``A_BM`` to all
ones, and drives ``A_REN`` as the inverse of ``A_WEN``.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - contents
     - address
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - 784.48 x 191.34
     - cache data, way ``w`` in macro ``w``
     - ``{set, word}``
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 2
     - 596.48 x 118.78
     - cache tags, ways ``2t`` and ``2t + 1`` in macro ``t``, 24 bits a way
       (tag bits 31:12 and valid)
     - set
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - 784.48 x 64.36
     - list table, 2 streams x 2 banks x 2 lists x 8 entries
     - ``{stream, bank, list, index}``
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - 784.48 x 64.36
     - averager store, the forward pass of one partition (up to 48 words)
     - word of the partition

A tag word is always written whole, from the probe's own read of the set, so
the tags need no bit mask either. The set index is line address bits 11:4
XORed with a fold of the higher bits. This keeps the mapping invertible, so
the tag only has to store bits 31:12.

Read timing
~~~~~~~~~~~

The slow corner sets the memory timing. Clock to ``A_DOUT`` is 6.4 to 6.6 ns
for the 512x64 and 5.2 to 5.4 ns for the 256x48 and 64x64, depending on load
and clock slew. With the 5% derate the 512x64 path becomes
6.6 x 1.05 = 6.93 ns, and with the clock uncertainty of 0.254 ns it leaves
8.47 - 6.93 - 0.254 = 1.29 ns. After the setup of the capturing flop about
1.2 ns remain, which is enough for a register within about 100 um of the pin
and nothing else. The smaller macros leave about 2.5 ns, but we apply the same
rule to them. So every ``A_DOUT`` is registered beside its macro, and any
logic on the data starts in the next cycle.

Address and data setup times are negative, so the macro inputs have more than
5 ns of slack at slow.

Input hold
~~~~~~~~~~

The input hold times of the macros are large: 1.05 ns on ``A_DIN`` and
``A_BM`` and 0.85 ns on ``A_ADDR`` at slow, 0.42 and 0.34 ns at fast. About
570 macro inputs are live (76 on each data macro, 59 on each tag macro and 73
on each 64x64). Each would need about 0.8 ns of extra delay at slow. In delay
cells that is about 3% of the cell area, and in the drive-2 buffers that the
kit update leaves it is about 5.5%.

We avoid most of it in the clock tree. The macro clock pins hang on a branch
of their own from the clock root, and the macros are clocked a fixed lead
ahead of the registers' mean arrival. A larger lead gives the read paths and
the input hold more time and takes it from the input setup and the read hold.
Hold cells cover whatever input hold the lead leaves, within 3% of the cell
area in the frozen block and 6% in the ECO block, hold cells of every kind
counted.

SRAM clock lead
~~~~~~~~~~~~~~~

The lead is set from the worst slack of the four kinds of macro path on the
first full route, measured with ``flow/sram_window.tcl`` on its extracted
parasitics. That route had the branch straight from the clock root, which
gave a lead of 2.01 ns at slow and 0.92 ns at fast.

===========================  =========  =========
Worst slack (ns)             slow       fast
===========================  =========  =========
Read path, setup             2.555      6.218
Read path, hold              2.583      0.702
Macro input, setup           0.288      4.838
Macro input, hold            0.940      0.465
===========================  =========  =========

The lead can fall by the smaller of the read setup and input hold slacks and
rise by the smaller of the read hold and input setup slacks. That leaves
1.07 to 2.30 ns at slow and 0.45 to 1.62 ns at fast. The input setup figure
at slow came from the list table's write data, whose registers the placer had
put behind the macro (see the placement rule under Floorplan), so the upper
bound at slow is really higher. Cell delays at fast are 0.46 of those at
slow, so a lead at slow maps to about 0.46 of it at fast.

We build the branch to a lead of 1.75 ns at slow, within 0.15 ns. At fast that
is about 0.80 ns, 0.35 ns above the input hold bound and 0.8 ns below the read
hold bound, and at slow it is 0.7 ns above the input hold bound. The clock-tree
stage adds drive-4 buffers at the head of the branch until the lead is in
range, and stops with an error if the tree's own lead is already below it.
``make targets`` holds the final database to 1.55 to 2.05 ns at slow and 0.60
to 1.10 ns at fast. The wider range leaves room for the kit update, whose
extra wire capacitance slows the register tree more than the short branch.

``make sram-window`` (``make sram-window-eco`` for the ECO block) measures the
same four slacks on the final database, with the hand-off views' slow and
fast parasitics, around the lead that ``make targets`` measured, and fails if
any of them is negative. On the databases of the mended RTL:

=============================  ===============  ===============  ===============  ===============
Worst slack (ns)               frozen, slow     frozen, fast     ECO, slow        ECO, fast
=============================  ===============  ===============  ===============  ===============
Read path, setup               1.663            5.887            1.644            5.882
Read path, hold                3.063            0.899            3.062            0.898
Macro input, setup             0.488            5.179            0.229            5.107
Macro input, hold              0.486            0.234            0.505            0.241
Lead                           1.594            0.742            1.604            0.745
Window left for the lead       1.108 to 2.082   0.508 to 1.641   1.099 to 1.833   0.504 to 1.643
=============================  ===============  ===============  ===============  ===============

These are from the mended RTL's blocks, the frozen block of run rel-15 and
the ECO block of run rel-16, measured on 2026-12-25; release 1.1 (run
rel-4) gave a window of 1.301 to 2.088 ns at slow on its frozen block. The
bound above the lead at slow is the macro input setup, at the enable of
data way 0 (``A_MEN``) at both levels; the ECO's extra wire capacitance
takes 0.26 ns of it. The bound below is the input hold at the list table's
write data (``A_DIN[37]``) at both corners. The read paths end at the cache
read registers (setup) and the averager's forwarding registers (hold).

The views' clock-to-output of ``pred_*`` and ``m_axi_*`` counts from the
registers, so the lead does not appear in them. It does appear in chip-level
timing only through the block's own paths, which the views already contain.

Clocks and test
---------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - 8.47 ns
     - 40 ns
     - everything except the AHB slave
   * - ``hclk``
     - 10.0 ns
     - 40 ns
     - ``fmc_ahb_regs`` and its half of the register crossing

``clk`` and ``hclk`` are asynchronous, and only the register crossing connects
them. Setup uncertainty is 3% of each period and hold uncertainty 50 ps. The
two modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` and
``scan_en`` are 1 by case analysis, both reset ports are held inactive and
both clocks run at 25 MHz.

The port budgets, from the mean clock arrival, are:

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
   * - command (``cmd_*``)
     - ``clk``
     - 3.4 ns
     - 3.4 ns
   * - prediction (``pred_*``)
     - ``clk``
     - 3.4 ns
     - 3.4 ns
   * - AXI4 read master (``m_axi_*``)
     - ``clk``
     - 4.6 ns
     - 4.6 ns
   * - AHB-Lite slave (``ahb_*``)
     - ``hclk``
     - 5.0 ns
     - 5.0 ns

Full scan
~~~~~~~~~

Every flop is a scan flop. The flops are swapped for scan flops at the
floorplan stage and stitched after global placement by an OpenDB script in
placement order, into 7 chains on ``clk`` (chains 0 to 6) and one on ``hclk``
(chain 7). A chain never ends on the first stage of a synchroniser. The
core's reset synchroniser is bypassed while ``scan_mode`` is 1, so the tester
controls the reset of every flop from the ``rst_n`` port.

Clock gating
~~~~~~~~~~~~

Every register bank of 16 or more flops that shares a load enable is clocked
through ``fmc_clock_gate``, which holds an ``sg13g2_slgcp_1`` with its scan
enable (SCE) on ``scan_en``, so the gated banks shift with the rest.

Power
-----

The grid ends on TopMetal1. It has Metal1 rails along the cell rows, Metal5
straps that also cross the Metal4 supply pins of the macros, and TopMetal1
straps, which are the block's power pins. The chip connects its TopMetal2
straps to those pins from above. ``VDDARRAY`` of every macro joins ``VDD``.
Signals route on Metal2 to TopMetal1, and over the macros only on Metal5 and
TopMetal1.

The static drop is at most 3% of the supply on each rail (``VDD`` and
``VSS``). This limit is the block's own share. It is counted from the feed
points, where the chip's TopMetal2 straps cross the block's TopMetal1 pins,
down to the cell rails and macro pins, and sign-off judges the drop with feed
points at those crossings, at the strap pitch stated in *Korat-MC integration
notes*. The drop in the chip's own grid above the feed points adds to it and
belongs to the chip's budget.

Floorplan
---------

The outline is a rectangle at 1.5:1 with the long side east to west.

.. code-block:: text

                 north: m_axi_* in the middle gap
    +----------------+---------------+----------------+
    | data way 0 R0  | AXI master,   | data way 1 R0  |
    | pins face S    | miss regs     | pins face S    |
    +----------------+---------------+------------+---+
    | tag 0 MX     read regs 0/1 ...   way select |   |  east: pred_*
    | tag 1 R0     probe, queue   shifter  interp |64x|
    | (back to back)  vector   fetch plan    avg  |64 |
    | cmd in, list table 64x64     read regs 2/3  |R270
    +----------------+---------------+------------+---+
    | data way 2 MX  | AHB, CDC,     | data way 3 MX  |
    | pins face N    | list builder  | pins face N    |
    +----------------+---------------+----------------+
      west: cmd_*, clk     south: ahb_*, scan, hclk

The four data macros sit flush in the corners with their pin edges toward the
centre. No channel runs between two macros, and the four 64-bit read buses
cross open rows to the way select in the middle. The AXI pins and the miss
logic use the north gap and the AHB slave and list builder the south gap. The
tag macros sit back to back near the west centre beside the probe, and the
list table near them by the vector unit. Each is placed so that it does not
stand in the path of a data way's read bus.

The averager store stands upright (R270) against the east edge of the core,
140 um above data way 3, with its pin edge facing west into the averager.
The first full route had it lying across the middle of the east half, where
over the macro only TopMetal1 runs north to south and its 200 pins sat under
the averager logic. The router left 40 violations there. Upright it blocks
only the east edge, the interpolator and averager meet it along its whole
784 um pin edge, and the 69 ``pred_*`` pins stand on the east edge between it
and data way 1. Its supply pins then run east to west, so the cell grid's
TopMetal1 straps cross them (see Power grid in the flow notes).

Metal1 to Metal4 are blocked over every macro except a 2 um strip along the
pin edge, so neither router runs wires into the gaps between the macros'
Metal4 supply pins. Routing over macros is on Metal5 and TopMetal1 only.

The placer sees a macro pin as a point, so it can put a register on a
macro's net behind the macro, and the wire then runs round it. After global
placement every cell on a net of one macro that lies behind that macro moves
to the open rows in front of its pin edge, and every net that reaches the
pins of two macros gets a buffer in front of each of them.

The area follows from the macros and the netlist at RTL freeze, as the
floorplan measures them after the scan swap.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - four 512x64 (784.48 x 191.34)
     - 600,410
   * - two 256x48 (596.48 x 118.78)
     - 141,700
   * - two 64x64 (784.48 x 64.36)
     - 100,978
   * - macros
     - 843,088
   * - 48,963 logic cells with scan flops
     - 1,005,364
   * - 8,886 tie cells
     - 64,491
   * - cells and macros
     - 1,912,943

Utilisation is (cell area of the scan netlist + macro area) / core area, and
the specification starts it at 56%. The core is then
1,912,943 / 0.56 = 3.42 mm2, which at 1.5:1 is about 2264 x 1509 um. In whole
sites (0.48 um) and rows (3.78 um) the outline frozen at RTL freeze has a core
of 2263.20 x 1512.00 um, which those cells and macros fill to 55.90%. The
netlist of the present RTL (49,744 logic cells and 9,241 tie cells, 1,099,425
um2 after the scan swap) fills it to 56.77%. Margins
of 11.34 um (three rows) for the pins give a die of 2285.88 x 1534.68 um,
3,508,094 um2. The core starts on the site grid, so its west margin is
11.52 um and its east margin 11.16 um. The floorplan takes these figures as
fixed, and the die area must not exceed 3,508,100 um2. Two data macros side
by side take 1569 um of the width, so the north and south gaps are about
694 um wide.

Special cases
-------------

Picture start
~~~~~~~~~~~~~

Each stream has one committed descriptor set with a full flag. A picture start
waits until its stream's set is full, the lists have been built from it and
the pipeline has drained. It then invalidates the whole cache (256 cycles),
makes the new lists current and releases the set. A commit that finds the set
still full stays pending, and it copies the staging set when the start
releases the set. Register writes behind it are applied at once, so software
writes the next set only once no commit is pending. A picture is then always
predicted from the set committed for it. The exact rules are in *Korat-MC
interface* under Picture start and Descriptor sets.

Command errors
~~~~~~~~~~~~~~

A command that fails a check never loses a macroblock, because reconstruction
counts beats. Every accepted header produces its 48 beats. An error partition
is predicted with a zero vector from the first valid list entry, every beat of
the macroblock has ``pred_error``, and ``CMD_ERRORS`` counts the failure. The
checks and outcomes are listed in *Korat-MC interface* under Command checks.

Picture edges
~~~~~~~~~~~~~

A vector may point outside the reference field. The fetch planner clamps the
line coordinates into the field and passes repeat counts with each row, and
the shifter repeats the edge sample per lane as AVS requires. About 7.5% of
the macroblocks of the workload touch an edge.

Tags of one set
~~~~~~~~~~~~~~~

Two probes of the same set in consecutive cycles would otherwise read the tag
word before the earlier probe has written it, write an old tag over the new
line and give a false hit later. The probe therefore bypasses its pending tag
word to the next lookup of the same set.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

Either reset may be asserted alone, and no port accepts a transfer while the
logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - resets the core, including the lists, the cache, the AXI master and
       the descriptor sets. The AHB slave answers every access at once with
       ERROR until it ends.
   * - ``hresetn`` alone
     - resets the AHB slave and the register crossing. The core keeps running,
       and its committed sets survive.
   * - either
     - resets the whole crossing. Each side takes the other side's reset as a
       synchronised level that first blocks the crossing and then clears its
       own half. The pointer synchronisers are two stages longer than that
       level, so a cleared pointer never arrives ahead of its reset.

``rst_n`` is also the reset of the AXI interface. The memory fabric must reset
its port with ``rst_n`` and drop the reads in flight, because after the
release the miss registers reuse their IDs. A beat that still arrives for no
waiting miss register is accepted, dropped and counted in ``STRAY_BEATS``.
``hresetn`` is released synchronously to ``hclk`` by the AHB system, so the
``hclk`` domain uses it directly, and only the core takes a synchronised copy.
The port-level behaviour is in *Korat-MC interface* under Resets.

Verification
------------

This specification and a Python reference model come before the RTL. The model
writes the stimulus and expected beats of each test case as described in
*Korat-MC interface* under Test vectors, and the frame store content is the
hash given there, so no large data files are needed. The self-checking
top-level testbench is written from this specification by another author than
the RTL's, and checks every prediction beat.

The testbench reports these throughput figures.

.. list-table::
   :header-rows: 1

   * - line
     - run
     - meaning
     - goal
   * - ``FIGURE mb_cycles N``
     - ``+test=workload``
     - the run's cycles from the first command to the last beat, divided by
       its macroblocks and rounded up
     - at most 280
   * - ``FIGURE mb_cycles_p N``, ``FIGURE mb_cycles_b N``
     - ``+test=workload``
     - the same for the macroblocks of P fields and of B fields, each run of
       one field type timed from the last beat before it to its own last beat
     - reported
   * - ``FIGURE hit_mb_cycles N``
     - ``+test=hit``
     - the longest interval between the last beats of consecutive
       bidirectional 16x16 macroblocks sent back to back with every line
       present, over all phases and alignments
     - at most 230

In the workload the bench memory answers 20 cycles after the address and
gives one beat a cycle. Each of the two streams gets one P field and then
one B field, 1920 samples wide, of which a segment of 60 macroblocks in one
row is sent, and the streams take turns by segment. P fields have 16x16
forward partitions (70%), 16x8 or 8x16 (15%) and 8x8 (15%), and a partition
uses forward index 0, 1, 2 or 3 in 60, 25, 10 and 5% of cases. B fields have
symmetric (40%), forward (15%), backward (15%), bidirectional 16x8 or 8x16
(15%) and bidirectional 8x8 (15%) macroblocks, and each direction of a
partition uses index 0 or 1 in 70 and 30% of cases. Each picture pans by up
to 16 pixels, each macroblock adds up to 2 pixels, and the fractional phases
are random.

Protocol models
~~~~~~~~~~~~~~~

The miss protocol and the probe and read pipeline are model-checked in Murphi
before the cache RTL is written. The message model covers allocation, the
miss registers with reordered and interleaved beats, the lookup queue, victim
exclusion, invalidation at a picture start and stray beats after a core
reset. The pipeline model follows the probe and read stages cycle by cycle
with the tag bypass and the beat buffer stall. Both run at the smallest size
at which requests collide: 2 sets, 2 ways, 3 miss registers (each its own ID,
as in the RTL), a queue of 3 and a beat buffer of 2. They check data, order
and deadlock. Both ran without error (``make model``: 5,046,356 and
2,674,996 states; last run on 2026-12-22 at 19653a7 with rumur 2025.02.02,
92 s and 78 s), and each of their checks was seen to fail on a broken
copy of its model. Their results, their findings (among them the tag bypass
between back-to-back probes of one set, and the fabric's duty to deliver a
stale beat within the tag clear after a core reset) and what they leave out
are in ``model/murphi/README.rst``.
