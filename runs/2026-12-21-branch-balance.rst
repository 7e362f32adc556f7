Clock branches balanced
=======================

The first clock tree (*Clock tree and global route of place-4*) left 0.979 ns
of register skew at slow, and hold repair then took 3.97% of cell area, over
the plan's 3%. This run finds where the skew came from and removes it. It
starts from the same placed database (place-4 netlist, RTL of d8b2a92), with
``make cts`` at 8 threads.

Cause
-----

We listed every register's clock arrival at slow, grouped by the clock gate
above it, on the first tree's database. The 1,843 registers without a gate
were hung on the main tree next to the 154 gates, so they were one gate and
one subtree earlier than everything else::

    group                                   registers  earliest latest  mean (ns)
    ungated (clk and hclk together)              1902     0.929   3.328   3.098
    u_list_build.u_entry_gate                      70     3.623   3.650   3.637
    u_cache_probe.u_tagdata_gate                  149     3.603   3.672   3.642
    u_cache_read.g_e2[0].u_gate                    64     3.709   3.732   3.720
    ...
    u_desc_regs.g_stage_ref[0].u_chroma_gate       20     4.000   4.017   4.008

The tree builder's own latency balancing (``CTS-0033``, 99 delay buffers)
balances by buffer levels and does not see the gate's delay, and no buffer
inside the main tree can delay the ungated registers alone, since they share
its branches with the gates.

Fix
---

``flow/cts.tcl`` parks the ungated clock pins of ``clk`` on their own net
before the tree is built, and ``flow/cts_repair.tcl`` hangs that net on a
``sg13g2_buf_16`` at the clock root and builds its tree, like the SRAM branch.
Every branch (each gate's output and the ungated branch) is then measured,
and a branch whose mean arrival lies more than 60 ps before the gated mean
gets one buffer at its head per round (``sg13g2_buf_16`` for the ungated
branch, ``sg13g2_buf_4`` below a gate)::

    cts balance: 154 branches, target 3.964 ns, ungated branch at 3.372 ns
    cts balance round 1: 18 buffers, ungated branch at 3.471 ns, 4 branches still early
    ...
    cts balance round 6: 1 buffers, ungated branch at 3.967 ns, 0 branches still early

Setup repair after the tree now aims at 0.15 ns of margin
(``CTS_SETUP_MARGIN``), since global-route parasitics read worse than the
placement estimate.

Figures
-------

From ``reports/5_cts_summary.txt`` of both runs:

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - balanced branches
   * - register latency at slow
     - 2.833 to 3.812 ns
     - 3.565 to 3.884 ns
   * - register skew at slow / fast
     - 0.979 / 0.649 ns
     - 0.319 / 0.245 ns
   * - SRAM offset at slow
     - 1.809 to 2.188 ns
     - 2.032 to 2.360 ns
   * - endpoints failing hold before repair
     - 2,984
     - not counted
   * - hold WNS before repair, fast
     - -0.631 ns
     - -0.406 ns
   * - hold cells
     - 3,240 cells, 3.97% of cell area
     - 1,801 cells, 2.24% of cell area
   * - setup WNS after legalisation, slow
     - -0.478 ns
     - -0.202 ns
   * - hold WNS after legalisation, slow / fast
     - +0.161 / +0.031 ns
     - +0.177 / +0.036 ns

The one setup miss left, ``pred_ready`` to ``u_avg.pix_credit`` at -0.202 ns
(``reports/5_cts_timing.rpt``, ten gates after the port's 3.4 ns), asked for
an RTL change: the averager's credit now takes ``pred_ready`` only as the
select between two compares. The function is the same (the words held next
cycle are the FIFO count plus the push, plus one when the output word stalls,
since a pop always refills the output register), and all twelve bench runs
pass on it.

The SRAM clock now leads the register mean by 2.0 to 2.4 ns at slow, more
than the plan's 0.7 ns. The macro inputs had over 5 ns of setup slack at
placement, so the larger lead only adds hold margin on them. This was not
run through sign-off yet.
