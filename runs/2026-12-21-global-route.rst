Clock tree and global route of place-4
======================================

This is the first run of the two stages after placement. It starts from the
placed database of place-4 (the RTL of d8b2a92 as checked out at b55de9b,
``LANES`` 6), rebuilt here with ``make place cts groute`` and 4 threads, and a
hold margin of 0.05 ns. Placement gave the same figures as
place-4 (setup WNS +0.341 ns, 63,014 cells, 1,119,403 um2). The clock tree is
built as the trial decided: the register tree is built with the SRAM clock
pins parked, then the SRAMs hang on their own branch from a ``sg13g2_buf_16``
at the clock root. Timing is repaired with the slow and fast Liberty both
loaded, and global routing runs on Metal2 to TopMetal1 with the layer
adjustments of the flow chapter. Detailed routing was not started.

From ``reports/5_cts_summary.txt``::

    cts before repair: setup WNS -0.814 ns, TNS -8.6 ns at slow; hold WNS -0.665 ns at slow, -0.631 ns at fast
    cts setup repair: +19 cells, +247 um2
    cts after setup repair: setup WNS -0.266 ns, TNS -0.7 ns at slow; hold WNS -0.665 ns at slow, -0.631 ns at fast
    cts hold repair: 3240 cells, 52908 um2, 3.97% of 1333949 um2 of cells
    cts after hold repair: setup WNS -0.251 ns, TNS -2.1 ns at slow; hold WNS 0.141 ns at slow, 0.050 ns at fast
    cts after legalisation: setup WNS -0.478 ns, TNS -0.8 ns at slow; hold WNS 0.161 ns at slow, 0.031 ns at fast
    cts slow: register latency 2.833 to 3.812 ns, mean 3.447, skew 0.979 ns; SRAM offset 1.809 to 2.188 ns
    cts fast: register latency 1.448 to 2.097 ns, mean 1.912, skew 0.649 ns; SRAM offset 0.711 to 1.136 ns

The global router's own table (``logs/6_groute.log``). The first pass left
overflow, and five extra iterations removed it::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal1               0             0            0.00%             0 /  0 /  0
    Metal2          217313        123676           56.91%             0 /  0 /  0
    Metal3          413151        210473           50.94%             0 /  0 /  0
    Metal4          537964         85253           15.85%             0 /  0 /  0
    Metal5          682772         99397           14.56%             0 /  0 /  0
    TopMetal1         118113          9557            8.09%             0 /  0 /  0
    Total          1969313        528356           26.83%             0 /  0 /  0

Timing on global-route parasitics, without repair (``6_groute_summary.txt``)::

    groute: setup WNS -0.824 ns, TNS -84.9 ns at slow; hold WNS -0.199 ns at slow, -0.161 ns at fast

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placement (ideal clocks)
     - clock tree, after repair
     - global route
   * - setup WNS at slow
     - +0.341 ns
     - -0.478 ns
     - -0.824 ns
   * - setup TNS at slow
     - 0.0 ns
     - -0.8 ns
     - -84.9 ns
   * - hold WNS at slow
     -
     - +0.161 ns
     - -0.199 ns
   * - hold WNS at fast
     - -0.254 ns
     - +0.031 ns
     - -0.161 ns
   * - hold cells
     -
     - 3,240 ``sg13g2_dlygate4sd3_1``, 52,908 um2, 3.97% of cell area
     -
   * - register skew (slow, fast)
     -
     - 0.979 ns, 0.649 ns
     -
   * - SRAM offset (slow, fast)
     -
     - 1.81 to 2.19 ns, 0.71 to 1.14 ns
     -
   * - overflow, every layer
     -
     -
     - 0
   * - cells, area
     - 63,014, 1,119,403 um2
     - 69,840, 1,333,949 um2
     -

The hold-cell share is the area of the cells that hold repair added, over the
cell area right after it. The trial divided by the area before repair, which
gives 4.13% here.

Clock tree
----------

The register skew is the main result, and it comes from the clock gates. We
traced every register's clock pin back to the root and split the registers by
whether an ``sg13g2_slgcp_1`` lies on the way. At slow the 1,843 free
registers have 2.83 to 3.13 ns of latency (mean 2.99) and the 8,057 gated ones
3.30 to 3.81 ns (mean 3.55). The tree builder balances each leaf net but not
the gated branches against the free ones, so the gate's own delay of about
0.55 ns shows up as skew. The trial's tree had 0.59 ns of spread on the RTL of
place-1.

That skew sets the hold repair. Before repair 2,984 endpoints missed hold, by
up to 0.63 ns at fast, and the worst of them run from a free register into a
gated one. About a third of the hold-cell chains (1,046 of the 3,224 pins
that they drive) end on a scan flop's ``SCD`` pin, because the chains are
ordered by location and run freely between gated and free registers. Hold repair needed 3.97% of cell area,
against at most 3% for the frozen block. It chose only
``sg13g2_dlygate4sd3_1``, which the kit update bans, so every one of these
cells must be replaced in the ECO.

The SRAM branch still clocks the macros early, by 1.8 to 2.2 ns at slow and
0.7 to 1.1 ns at fast. That is more than the trial's 1.5 ns, since the gated
registers raise the mean. ``report_clock_skew`` reads 2.92 ns of setup skew
for ``clk`` because it pairs a register with an SRAM clock pin, so it is not
the figure to track.

Timing after the tree
---------------------

Four endpoints miss setup at slow after legalisation:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
     - cause
   * - ``pred_ready`` to ``u_avg.pix_credit``
     - -0.478
     - about 4 ns of credit logic after a 3.4 ns input budget, and the
       register is free, so it is clocked 0.67 ns before the mean arrival
       that the budget counts from
   * - ``rst_n`` to ``u_core_reset.sync_q[0]`` and ``[1]``
     - -0.181
     - an SDC contradiction, not a long wire (0.23 ns)
   * - ``u_vector.entry_scale[4]`` to ``product_y_low[18]``
     - -0.007
     - legalisation moved a cell after the last repair

The ``rst_n`` bound is a ``set_max_delay -ignore_clock_latency`` of 4.0 ns,
but the port's input delay is set with the ``-reference_pin`` that
``at_mean_arrival`` gives after the tree, so the arrival starts at the
reference register's latency of 3.645 ns and only 0.355 ns of the bound is
left. The bound should count from a plain ``-clock clk`` input delay.

The ``pix_credit`` register sits on the sign-off port-skew limit as well. It
is 0.67 ns from the mean at slow, against 500 ps for a block with macros.

Global route
------------

The route is clean at this utilisation. Metal2 and Metal3 carry most of the
demand (57% and 51% of their derated capacity) and Metal4 to TopMetal1 are
nearly empty. The router's first pass did overflow, and the five extra
iterations that removed it take most of the 3.8 to 4.7 minutes of the route.
The tool does not say where that first overflow was. We counted the route guides per gcell
(7.2 um) instead. The guides are wider than the wires, so the count is only
relative, but its densest windows on Metal2 and Metal3 lie in a band at y 1040
to 1150 um, about 200 um under data ways 0 and 1, on both sides of the north
gap. That is where the read buses of the two north ways leave their E2
registers toward the way select, which is the known risk, on the north side.
The south ways show a weaker band near the south gap (x 1380 to 1500 um,
y 230 to 350 um).

Setup is 0.35 ns worse than after the tree, in line with the step from
placement to global-route parasitics seen before on this kit. The worst paths are the
lanes' vertical filter (``h_value`` to ``v_far``, -0.824 ns) and the
aligner's window load (``queue_head`` to ``source``, -0.734 ns), both already
the tightest internal paths after the tree, and one cache path
(``request_hot`` to ``dec_wdata``, -0.705 ns). Hold misses at global route
are few: ``scan_in`` into the head of a chain (-0.161 ns at fast) and two
short register pairs in the read stage and a lane (-0.11 ns). Since repair at
global route is slow, the setup margin must be won after the tree.

What the next run should change
-------------------------------

- Balance the gated branches against the free ones, either with
  ``clock_tree_synthesis -balance_levels`` or by delaying the free leaf nets
  with ``insert_buffer -load_pins`` ahead of repair. That should bring the
  skew near the trial's 0.6 ns, cut the hold cells under 3% and move
  ``pix_credit`` toward the mean.
- Order each scan chain by clock leaf after the tree, so that chain neighbours
  share a branch and the stitch wires need no hold cells.
- Give ``rst_n`` a plain ``-clock clk`` input delay in the SDC, since its bound
  ignores clock latency.
- Shorten the logic behind ``pred_ready`` in the averager, or register the
  credit update, if the skew fix alone does not close it.
- Repair setup after the tree with a margin of about 0.4 ns, so that global
  route starts with positive slack, and repair the few hold misses there.
- ``scan_en`` reaches the global router unbuffered, with 10,322 loads. We
  expect that placement's repair skips it because it is constant under case
  analysis, but did not check. It needs its own buffer tree
  (``insert_buffer``) for routing and for sign-off's fanout limit of 8.

Not run or not checked
----------------------

Detailed routing, extraction and sign-off were not run, so every figure here
rests on placement or global-route estimates. Antennas were neither counted
nor repaired. In two trial sessions ``check_antennas`` on the global route
had not finished after 13 and 8 minutes, against 3.8 to 4.7 minutes for the
route, and both were stopped, so ``repair_antennas`` never ran.
The shift mode was not timed, although the scan-stitch hold cells serve it.
The SRAM timing rests on the kit's Liberty views at slow and fast.
