Release 1.1 rebuilt with the slew-table views (rel-6)
=====================================================

Run rel-6 is one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1``
from a clean clone of bdd5e53 with an empty build folder, on the machine
of run rel-5, followed by the views of bbc03c2 on its databases. It checks
that the committed files still rebuild release 1.1 after the changes of
runs views-slew-1 and views-slew-2, which touch only the views, and that
the views that ``make views`` now builds pass the project's comparisons
on databases built from scratch. Excerpts are in
``runs/excerpts/rel-6.txt``.

The make signoff run
--------------------

Every step passed (layout, sign-off, scan flush, four-state check,
``make targets``, ECO build, both release runs, the ECO block's sign-off,
scan flush and ``make targets-eco``). The databases are those of rel-5 to
the byte (MD5, first eight digits):

.. list-table::
   :header-rows: 1

   * - file
     - rel-5
     - rel-6
   * - frozen ``1_synth.v``
     - 5dbec11e
     - 5dbec11e
   * - frozen ``6_final.v``
     - 1ecb9d4a
     - 1ecb9d4a
   * - frozen ``6_final.def``
     - fd68679b
     - fd68679b
   * - ECO ``6_final.v``
     - 296217f8
     - 296217f8
   * - ECO ``6_final.def``
     - 4d538f13
     - 4d538f13

So the verdicts and figures are those of release 1.1: the frozen block
SIGNOFF PASS (29 checks) and its release run SIGNOFF PASS (30); the ECO
block SIGNOFF OPEN (29 checks, open: ``[frozen]`` logic on its ``tool:``
row, the same 15,562 changes with the same signoff 1.6d) and its release
run SIGNOFF FAIL on that item. ``--record`` left ``runs/signoff.csv``
unchanged. The SRAM clock lead read 1.588 ns at slow and 0.732 ns at fast,
``make targets-eco`` 5 of 5.

The layout step took 6,552 s against rel-5's 3,635 s: its detailed route
took 2,622 s (rel-5: 1,241 s) while the views of views-slew-1 and
views-slew-2 were built side by side with it on rel-5's databases. The
output is the same, since every stage runs at its pinned thread count.

The views
---------

The make signoff run built the views of bdd5e53 (constraints over the
data slew only). On them, ``make views-flat-chip`` and ``make
views-flat-chip-eco`` of bbc03c2 (0.15 ns at the clock ports) failed at
every mode and corner, as on rel-5 by hand: at slow in ``func``, input
hold up to +0.086 ns and output setup up to +0.073 ns optimistic on the
frozen block.

``make views`` and ``make views-eco`` of bbc03c2, in a second clone with
the same build folder, then rebuilt the views alone: no layout stage's
stamp changed.

On the views of bbc03c2, on both blocks, both modes and all three
corners:

- ``make views-flat-chip`` and ``make views-flat-chip-eco``: pass, 0 of
  681 and 678 port checks outside 20 ps; at most 5 ps (frozen,
  ``ahb_hwdata[19]``) and 6 ps (ECO, ``ahb_hwdata[14]``) optimistic, at
  most 17 ps pessimistic (output setup, ``scan_out``), as in run
  views-slew-2 on rel-5's databases.
- ``make views-flat`` and ``make views-flat-eco``: pass, 0 outside.

With six sessions side by side, each boundary session of the new views
took 580 to 872 s on the frozen block and 544 to 700 s on the ECO block.
A ``make signoff`` with the views of bbc03c2, whose sessions run three at
a time, has not been run or timed: rel-6 built the views of bdd5e53 in its
own run, and those of bbc03c2 afterwards by ``make views`` on the same
databases.
