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
