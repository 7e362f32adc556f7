The mended RTL signed off after the repair's capacitance margin (rel-15)
========================================================================

Run rel-15 built the frozen block of d6e6596 from the routed repair on. Its
clean clone had a copy of rel-14's build folder, so every stage up to the
detailed route kept its content stamps and only the repair (whose slow
parasitics are now 1.176 of nominal), the final database, the GDS and the
views were built again. The excerpt is ``runs/excerpts/rel-15.txt``.

With the margin the repair counted 34 electrical violations before its
changes (26 in rel-14) and put 31 buffers on them and on slow clock pins
(23 in rel-14). It read setup at -0.724 ns before and +0.006 ns after
repair on the heavier parasitics; the final database reads +0.280 ns on the
nominal extraction (rel-14: +0.257 ns).

Sign-off of the frozen block then passed all 29 checks:

.. list-table::
   :header-rows: 1

   * - figure
     - rel-14
     - rel-15
   * - verdict
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS
   * - worst capacitance at slow
     - 65.28 fF of 64 (``A_DOUT[51]``)
     - 61.71 fF of 64 (``A_DOUT[50]``)
   * - setup, func, slow / typ / fast (ns)
     - +0.191 / +1.576 / +2.300
     - +0.309 / +1.592 / +2.307
   * - hold, func, slow / typ / fast (ns)
     - +0.172 / +0.088 / +0.032
     - +0.172 / +0.088 / +0.032
   * - hold cells
     - 1.80%
     - 1.80%
   * - SRAM clock lead, slow / fast (ns)
     - 1.594 / 0.741
     - 1.594 / 0.742

The scan flush passed 8 of 8 chains and ``make targets`` 12 items with the
size miss pending. The run's script was stopped five minutes after its
start by a command meant for rel-14's script, which matched both; its
layout make went on to the views, and the same ``make signoff`` started
again in the same clone found every stage up to date and ran the sign-off
steps.

The ECO block was built on this frozen database by the script's background
make (5,845 banned instances swapped, 451 cells new, final +0.337 ns
nominal). Its sign-off was run in the same clone with its own output folder
and without ``--record``, beside the script's steps, so that it ended in
the session. It failed electrical on two SRAM pins at slow, a data way's
``A_ADDR[8]`` at 0.601 ns of slew (limit 0.595) and a tag's ``A_DOUT[37]``
at 64.42 fF (limit 64), and kept the ``[frozen]`` logic item open on its
``tool:`` row (16,107 changes). Routing failed on three TopMetal1 spacing
violations between ``u_cache_probe.dec_wdata[0][56]`` and ``[60]`` at
x = 272.05 um, which the ECO's incremental route left. Slack (36 of 36),
equivalence, IR, LVS and the RTL checks passed. DRC failed on the same
three places (rule TM1.b, 1.64 um TopMetal1 space), and the record check
compared with the ECO rows of ``runs/signoff.csv``, which are still release
1.1's since this run did not write the record: SIGNOFF FAIL, 26 passed;
failed: routing, drc, electrical, record; open: frozen.

The frozen block's release run (``--release`` on the same database, with
the record of the first run) gave SIGNOFF PASS, 30 checks. The ECO's repair judges its electrical limits on its own
extraction at 1.12, the margin that the frozen repair now has is not in it,
and no ECO run with such a margin was made. The ECO's own check passed 5 of
5: 0 banned instances, 65,692 of 65,698 unbanned frozen instances kept, hold
cells 1.30%, lead 1.604 ns at slow and 0.745 ns at fast.
