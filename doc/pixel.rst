Pixel path
==========

The pixel path turns prediction jobs into prediction beats. ``fmc_fetch_plan``
works out the reference window of each job and sends one cache lookup a
cycle. The words come back from the cache read stage at E3 and
``fmc_align`` places them into a window row register, with the edge sample
repeated where the window leaves the picture. ``fmc_interp`` cuts each
window row into filter steps of ``LANES`` outputs, runs the separable luma
filter or the chroma bilinear in its lanes and collects the results into
beats of eight samples. ``fmc_avg`` stores, averages or passes each beat and
holds the output FIFO behind ``pred_*``.

The ports at the unit boundaries (``job_*``, ``lk_*``, ``rd_*``,
``pix_credit``, ``pred_*``) are those of Korat-MC units. The descriptor,
step and beat signals below are private to these four modules. Every module
runs on ``clk`` with ``rst_n`` (the synchronised core reset) and takes
``scan_en`` for its clock gates. ``fmc_fetch_plan``, ``fmc_align`` and
``fmc_interp`` take the parameter ``LANES`` (6 to 12, default 8), which the
top must set to one value for all three.

Fetch windows
-------------

A job gives a luma plane and then a chroma plane. The window of each plane
follows Korat-MC interface, Sample arithmetic:

.. list-table::
   :header-rows: 1

   * - plane
     - first column
     - first row
     - window
   * - luma
     - ``x0 + (mvx >> 2) + tx``
     - ``y0 + (mvy >> 2) + ty``
     - ``w + 4`` samples by ``h + 4`` rows
   * - chroma
     - ``x0 / 2 + (mvx >> 3)`` (pairs)
     - ``y0 / 2 + (mvy >> 3)``
     - ``w / 2 + 1`` pairs by ``h / 2 + 1`` rows

``tx`` and ``ty`` are -2 for phases 0 to 2 and -1 for phase 3. Each window
row is read from field row ``clamp(Y, 0, rows - 1)``, where the plane has
``16 * height_mb`` luma or ``8 * height_mb`` chroma field rows. So a window
that starts 5 rows above the field reads row 0 six times. Columns are
clamped the same way (by pairs for chroma), and a row's words are the
16-byte units from the one that holds the clamped first column to the one
that holds the clamped last column. A row has 1 to 4 such words.

Lookups leave in job order, luma before chroma, rows top to bottom and words
left to right, with no bubble between rows, planes or jobs while the cache
takes them. ``lk_addr`` is ``base * 256 + (row >> 1) * stride + unit`` and
``lk_word`` is ``row & 1``.

A flat job (``job_flat``) has no picture behind it. It is planned as a job
with a zero vector at an aligned position without clamping (2 words a row
for 8-wide blocks, 3 for 16-wide ones), and every lookup has ``lk_flat``.
Its samples are all 128, which every kernel keeps.

Planner stages
~~~~~~~~~~~~~~

The planner holds one job and passes each of its planes through three
registers before the lookups leave.

.. list-table::
   :header-rows: 1

   * - stage
     - holds
   * - job register
     - the job, until its chroma plane has entered G
   * - G
     - the window's first and last column clamped into the plane, the columns
       left of the picture, its first row and that row clamped
   * - M
     - the plane descriptor, worked out from the clamped columns, and the
       address of the first row from one multiply
   * - issue
     - the current row and word address, the row and slot counters

Each register reloads in the cycle in which it hands its plane on, so
while jobs are waiting the lookups run without a gap between planes or
jobs. The issue stage walks the rows with no multiplier. It adds ``stride`` to the row address
where the next clamped row starts a new row pair, and it decides this when
a row starts, one row ahead of the add, so that the clamp and the add never
share a cycle. For example, a window that starts at row -3 reads row 0 four
times and then rows 1, 2 and 3, and the stride is added only between rows 1
and 2. The add is 12 bits wide, and its carry selects the upper 16 address
bits plus one from a register. That register follows the row address a
cycle late, which is early enough because a new row pair starts at most on
every second row, and it is loaded with the first row's value when a plane
starts. An assertion checks that it is ready whenever the low add carries.

Padding rows
~~~~~~~~~~~~

The pixel path needs one word slot for every filter step of a row (see
`Steps and beats`_). A row clamped at the left or right edge can have fewer
words than steps, so the planner pads such rows with flat lookups, whose
data ``fmc_align`` ignores. A row gets ``max(words, steps)`` slots, and the
first row of a plane gets at least as many slots as the previous plane had
steps, since that plane's last row is still being filtered while the first
row arrives. For example, a 16-wide block whose window lies wholly left of
the picture reads one unit a row, and at 6 lanes gets 3 slots a row. Rows
that do not touch an edge are never padded, since their word count is at
least their step count for every ``LANES`` from 6 to 12.

Padding keeps the rule of Korat-MC units, Cache read to pixel path, that each
word gives at most one beat. Without it a clamped 16-wide row of one word
would give two.

Plane descriptor
----------------

Before the first lookup of a plane, the planner pushes its descriptor on
``pd_valid``, ``pd_ready``. ``fmc_align`` queues four descriptors.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``pd_chroma``
     - 1
     - chroma plane
   * - ``pd_wide``, ``pd_tall``
     - 1, 1
     - block width and height are 16 (else 8)
   * - ``pd_offset``
     - 3
     - byte of the first word that holds the first clamped column
   * - ``pd_left``
     - 5
     - window columns (samples or pairs) left of the picture, at most the
       window width
   * - ``pd_span``
     - 5
     - clamped last column minus clamped first column
   * - ``pd_slots``
     - 3
     - word slots of every row after the first
   * - ``pd_first_slots``
     - 3
     - word slots of the first row
   * - ``pd_fx``, ``pd_fy``
     - 3, 3
     - phases (0 to 3 luma, 0 to 7 chroma)
   * - ``pd_pass``, ``pd_last``, ``pd_error``, ``pd_stream``
     - 2, 1, 1, 1
     - from the job

Shifter and edge repeat
-----------------------

Window column ``k`` (a sample, or for chroma the pair ``k / 2``) takes its
byte from position

``p = offset + min(max(k - left, 0), span)``

of the row's words (twice that term plus ``k & 1`` for chroma), that is from
word ``p >> 3``, byte ``p & 7``. Columns left of the picture therefore repeat
the first picture column, and columns right of it repeat the last one. For
example, a luma window starting at column -3 has ``left`` 3, ``offset`` 0
and ``span`` 16, and window samples 0 to 3 all read byte 0 of the first
word.

Each word is written into the window row register (20 bytes) at the clock
edge after E3. This is the E4 register, and ``filt_valid`` marks every word
written to it, exactly 3 cycles after the word's E1. Rows alternate between
two window registers, so a finished row can be cut into steps while the
next one is filled. The source position ``p`` of every column depends on
the descriptor alone, so it is worked out from the head of the descriptor
queue and registered (5 bits a column) as the plane is taken. The E4 write
is then only a compare of ``p >> 3`` with the word slot and a byte select.

Steps and beats
---------------

In the cycle after a row's last word slot, the row is cut into steps, one a
cycle. Step ``s`` is window columns ``s * LANES`` to ``s * LANES + LANES + 3``
(``LANES + 2`` bytes are used for chroma), registered at the filter input.
A luma row has ``w`` outputs and a chroma row ``w`` bytes (``w / 2`` CbCr
pairs), so both take the same number of steps. A beat leaves with the step
that completes its eighth sample.

.. list-table::
   :header-rows: 1

   * - LANES
     - steps, 16 wide
     - steps, 8 wide
     - step completing beat 0, beat 1
   * - 6, 7
     - 3
     - 2
     - 1, 2
   * - 8
     - 2
     - 1
     - 0, 1
   * - 9 to 12
     - 2
     - 1
     - 0, 1

At 6 lanes a 16-wide row of 3 or 4 words still takes 3 steps, so the lanes
keep up with one word a cycle at every ``LANES`` value from 6 to 12.

.. list-table:: Step bus, ``fmc_align`` to ``fmc_interp``
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``step_valid``
     - 1
     - one step in the filter input register
   * - ``step_samples``
     - ``(LANES + 4) * 8``
     - window columns of the step, column 0 in bits 7:0
   * - ``step_index``
     - 2
     - step number in the row
   * - ``step_chroma``, ``step_wide``
     - 1, 1
     - plane and width
   * - ``step_fx``, ``step_fy``
     - 3, 3
     - phases
   * - ``step_emit``
     - 1
     - the row gives output (luma rows 4 and later, chroma rows 1 and later)
   * - ``step_end``
     - 1
     - last row of the job's chroma plane
   * - ``step_pass``, ``step_last``, ``step_error``, ``step_stream``
     - 2, 1, 1, 1
     - from the descriptor

Filter arithmetic
-----------------

Lane ``l`` of step ``s`` computes output column ``c = s * LANES + l`` from
window columns ``c`` to ``c + 4``. Both passes use one shift-add form on
taps ``x0`` to ``x4``, where phase 3 is phase 1 on mirrored taps:

.. list-table::
   :header-rows: 1

   * - kernel
     - form
   * - phase 0
     - ``128*x2``
   * - phase 1
     - ``128*x2 + 32*(x3-x2) + 8*(x3-x4) + 2*(x3-x1) + (x4-x0)``
   * - phase 2
     - ``128*x2 + 64*(x3-x2) + 16*(x3-x4) + 16*(x2-x1)``
   * - chroma, phase ``f``
     - ``128*a + 16*f*(b-a)``

Expanding the forms gives the kernels of Korat-MC interface, Sample
arithmetic. At the four positions with both luma phases odd, both passes
take the phase 2 form, the horizontal one on the taps of phase 1 or 3
(mirrored at phase 3). H2 then halves ``H``, which is exact since the sum is
16 times the half sample, and V1 adds ``64 * D`` to the base row ``x2``,
where ``D`` is the integer sample at tap ``x2`` of that row, the nearest one
in both directions. The result is 128 times ``64 * D + J`` of the interface
page. The chroma form is 16 times the bilinear weights, with ``a`` and ``b``
the window bytes ``c`` and ``c + 2`` horizontally and rows ``v`` and
``v + 1`` vertically. Both luma and chroma then end in
``clip(0, 255, (v + 8192) >> 14)``, since ``(256 * s + 8192) >> 14`` equals
``(s + 32) >> 6``.

.. list-table::
   :header-rows: 1

   * - stage
     - contents
     - range or width
   * - H1
     - four tap differences, two partial sums
     - 16 bits signed
   * - H2
     - horizontal result ``H``
     - -8160 to 40800 luma, 0 to 32640 chroma, 17 bits signed
   * - V1
     - four differences of ``H``, two partial sums
     - 24 bits signed
   * - V2
     - rounded and clipped sample
     - 8 bits

Each stage has at most two adder levels. The row buffer holds, for each of
the 16 output columns, the ``H`` of the four rows before the current one,
17 bits each, and the integer sample ``D`` of the two newest of them
(1,344 flip-flops, one clock gate per column). The vertical
taps are these four values and the current ``H``, oldest first. Chroma uses
only the newest buffered row. The first four luma rows and the first chroma
row of a plane only fill the buffer.

Each lane keeps its own columns of the buffer (column ``s * LANES + l`` for
step ``s`` of lane ``l``) in the order of its steps. When a step passes H2,
its column, the first one, takes the new ``H`` and moves behind the other
columns that the row uses, which move forward by one. The column of the
step at V1 is therefore always in front, and V1 reads it without a select.
At 6 lanes, for example, lane 0 holds columns 0, 6 and 12. A 16-wide row
turns all three, and an 8-wide row of two steps turns columns 0 and 6 only.
Lane 4 has no column 16, so it leaves its columns 4 and 10 alone in step 2.
Since a row turns every column that it uses exactly once, each row starts
with the column of step 0 in front. The price is that every column of a row
is clocked at every step of that row. At 6 lanes a 16-wide row clocks 16
columns a step instead of 6.

The other selects of V1 come from registers of the lane itself. Each lane
decodes the vertical phase at H2 into its own select registers, with one
copy of the mirror select for each tap mux, so no select drives more than
17 mux inputs. One phase register and one step index for all lanes fanned
out to several hundred mux inputs through buffer chains, which took 1.7 to
3.4 ns of the V1 cycle after placement. The copies are identical across lanes, so they
carry the ``keep`` attribute, without which synthesis merges them back into
one register.

Averager and output
-------------------

``fmc_avg`` numbers the beats of a job from 0 (at most 48) and makes one
access to the block store for each beat, in stream order:

.. list-table::
   :header-rows: 1

   * - ``beat_pass``
     - store access
     - beat sent
   * - 0
     - none
     - the beat
   * - 1
     - write at the beat's index
     - none
   * - 2
     - read at the beat's index
     - ``(f + b + 1) >> 1`` per sample

The forward job of a pair always comes before its backward job, so each
read finds the word that its own forward beat wrote. ``A_DOUT`` is
registered directly, and the mean is taken in the next cycle.
``pred_last`` is set on the last beat of a job whose ``last`` is set.

The output FIFO has 23 entries and the output register one more, so 24
beats can be held. ``pix_credit`` is a register and is 1 only while at most
6 of them are in use. The other 18 cover every beat that words issued
before the read stage sees the credit drop can still produce: the row's
last word reaches the FIFO at most 14 cycles after its issue, 3 earlier
words of the same row may have been issued long before, and one more word is
issued on the credit itself. Each word gives at most one beat (see
`Padding rows`_).

.. list-table:: Beat bus, ``fmc_interp`` to ``fmc_avg``
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``beat_valid``
     - 1
     - one beat
   * - ``beat_data``
     - 64
     - eight samples, sample 0 in bits 7:0
   * - ``beat_pass``
     - 2
     - from the job
   * - ``beat_end``
     - 1
     - last beat of the job
   * - ``beat_last``, ``beat_error``, ``beat_stream``
     - 1, 1, 1
     - from the job

Latency
-------

Counted from the E1 of the last word of a row, with no back-pressure:

.. list-table::
   :header-rows: 1

   * - cycle after E1
     - stage
   * - 1, 2
     - E2, E3 (``rd_valid``)
   * - 3
     - E4 window row register (``filt_valid``)
   * - 4 + s
     - step ``s`` in the filter input register
   * - 5 + s, 6 + s
     - H1, H2 and row buffer
   * - 7 + s, 8 + s
     - V1, V2
   * - 9 + s
     - beat register
   * - 10 + s, 11 + s
     - store access, store data registered
   * - 12 + s
     - beat in the output FIFO
   * - 13 + s
     - ``pred_valid``

So a beat completed by step 0 is in the FIFO 12 cycles after E1, and one
completed by step 2 (6 lanes) 14 cycles after. A plane descriptor reaches
``fmc_align`` no later than its plane's first lookup leaves the planner, so
the planner adds no latency once the cache takes its lookups.

Verification
------------

The unit bench (``tb/unit/fmc_pixel_tb.sv``) connects the four modules to a
stub read stage that answers each lookup from the frame store hash with the
E1 to E3 latency and issues only on ``pix_credit``. It checks every beat,
with ``pred_last``, ``pred_stream`` and ``pred_error``, against its own
computation of the formulas of Korat-MC interface, Sample arithmetic, and
checks ``filt_valid`` against E1 on every cycle. Its jobs cover:

- every luma phase pair at every word alignment, and every chroma phase
  pair, on 16x16 blocks,
- row addresses that carry out of their low 12 bits, with the plane bases
  of stream 0 at ``0xF00`` in those bits and stream 1 at a stride of 1011
  units, which carries several times within a plane,
- every corner and edge with vectors from 1 to 64 samples outside, for all
  four block sizes,
- flat jobs of every size with no picture behind them,
- 160 random macroblocks of both streams with pairs (pass 1 then pass 2),
  partly with vectors far outside the picture,
- gaps in the lookup stream, ``lk_ready`` low, and ``pred_ready`` low 40%
  and then 80% of the time.

Given ``+jobs=`` and ``+beats=`` files, the bench takes its jobs from the
files and compares its own expected beats with those of the reference model
before the run.

.. list-table:: Runs (Verilator 5.046)
   :header-rows: 1

   * - LANES
     - generated jobs, beats checked, cycles
     - 16x16 sweep (256 jobs), cycles
     - model vectors (87 jobs, 1584 beats)
   * - 6
     - 992, 26988, 89457, pass (present RTL)
     - 25453
     - not run on the present RTL
   * - 8
     - 1007, 26988, 82880, pass (before the centre positions)
     - 25534
     - equal, pass (before the centre positions)
   * - 12
     - 1007, 26988, 82880, pass (before the centre positions)
     - 25534
     - equal, pass (before the centre positions)

The bench's own expectations follow the centre formula of the interface
page; with the earlier separable formula they fail on the present RTL at
the first job with both luma phases odd.

The sweep gives about 100 cycles for a single-reference 16x16 macroblock
with every line present, so a bidirectional one takes about 200. Each check
was seen to fail once on a bad input: a vertical mirror removed (beat
mismatch), the credit margin cut to 8 (output FIFO overflow assertion),
``filt_valid`` delayed (latency check), the edge clamp removed (beat
mismatch), row padding removed (the assertion that a row's steps finish in
time), one model beat changed (model comparison), the carry into the high
row address bits dropped (beat mismatch) and the register of the high bits
plus one held after its load (the assertion that it is ready for a carry).

Synthesis
---------

Yosys (``read_slang``, ``synth -flatten``), then mapped to the slow-corner
standard cells by ``abc`` with an 8.47 ns delay target. In ``fmc_avg`` the
block store macro counts as one cell.

.. list-table::
   :header-rows: 1

   * - module
     - LANES 6
     - LANES 8
     - LANES 12
   * - ``fmc_fetch_plan``, generic / mapped
     - 2929 / 2788
     - 2982 / 2841
     - 2982 / 2841
   * - ``fmc_align``
     - 3745 / 2982
     - 3612 / 3114
     - 3486 / 3109
   * - ``fmc_interp`` with its lanes
     - 13832 / 12817
     - 18050 / 16734
     - 25888 / 23836
   * - ``fmc_avg``
     - 5653 / 4413
     - 5653 / 4413
     - 5653 / 4413
   * - total mapped
     - 23000
     - 27102
     - 34199

One lane is 1844 mapped cells, 131 of them flip-flops.

The block's own flow was run through placement with 6 lanes, and the
slow-corner timing was taken with parasitics estimated from the placement.
The tightest paths of these modules are listed below. They come from one
run with the other units as they stood at the time. The same path moved by
up to 0.35 ns between runs.

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
   * - V1, mirror select to ``v_far``
     - +0.34
   * - H1, ``step_chroma`` to ``h_near``
     - +0.66
   * - source byte of a window column, from the queue head
     - +0.85
   * - word address of the issue stage, increment
     - +0.90
   * - first row address, multiply
     - +1.03
   * - first row address into the issue stage
     - +1.21
   * - window clamp in G
     - +1.62

V1 is limited by its arithmetic. Synthesis maps the difference and the
partial sum as ripple chains, which take about 6.4 ns of the cycle at the
slow corner, and the selects only about 0.8 ns. More margin there would
take a third vertical stage (about 95 flip-flops a lane and one more cycle
to the output FIFO) or a tighter delay target for the mapping of adders.
