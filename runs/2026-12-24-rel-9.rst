Release 1.1 rebuilt by one make signoff with four-thread views (rel-9)
======================================================================

Run rel-9 is one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1``
from a clean clone of 9736fd3 with an empty build folder, on the machine
of runs rel-7 and rel-8 (15 cores, 47 GB). Commit 9736fd3 runs the views'
OpenROAD sessions with four threads each and puts each pin's timing
groups of a timing model in one order (record *Fewer threads for the
views, and the timing models in one order*). Excerpts are in
``runs/excerpts/rel-9.txt``.

Result
------

Every step passed except the ECO block's release run, which fails on the
``[frozen]`` logic item as in every release run since release 1.0:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - layout (frozen block to GDS, its views)
     - pass
     - 5,346
   * - frozen sign-off (``--record``)
     - SIGNOFF PASS, 29 checks
     - 1,124
   * - scan flush, four-state check, ``make targets``
     - pass (8 of 8 chains; 11 of 11 targets)
     - 93, 14, 96
   * - ECO block and its views (background)
     - pass
     - 1,314 (waited for)
   * - frozen release run (background)
     - SIGNOFF PASS, 30 checks
     -
   * - ECO sign-off (``--record``)
     - SIGNOFF OPEN, 29 checks pass, open: ``[frozen]`` logic (``tool:`` row)
     - 988
   * - ECO scan flush, ``make targets-eco``
     - pass (8 of 8 chains; 5 of 5 targets)
     - 61, 64
   * - ECO release run
     - SIGNOFF FAIL on ``[frozen]`` logic, 30 checks pass
     - 1,114

The databases are release 1.1's to the byte (MD5 of the frozen
``1_synth.v``, ``6_final.v``, ``6_final.def``: 5dbec11e, 1ecb9d4a,
fd68679b; of the ECO ``6_final.v``, ``6_final.def``: 296217f8, 4d538f13),
so every figure of the README's table stands as measured in rel-4: setup
slack +0.260 ns and hold slack +0.059 ns in the frozen block's sign-off
figures, SRAM clock lead 1.588 and 0.732 ns (ECO 1.592 and 0.733 ns),
hold cells 1.40% and 1.21%, 0 banned instances and 100% kept in the ECO
block. ``--record`` left ``runs/signoff.csv`` unchanged. The ``[frozen]``
logic item gave the same 15,562 changes with signoff 1.6d. The build log
shows each ECO stage's command once.

The views of both blocks are rel-8's to the byte, except the ``*DATE``
line of each SPEF file (20 files a block compared). Since the views equal
those on which rel-8's six comparisons (``make views-flat``,
``views-flat-chip``, ``views-flat-chip-heavy`` and their ECO runs)
passed, these comparisons were not run again.

Time and load
-------------

The whole run took 2 h 50 min (10,214 s), against 2 h 25 min for rel-8.
The stages that the change does not touch, from synthesis to the GDS,
took up to 50% longer than in rel-8 (most of them 20 to 40%) on the same
inputs with the same outputs (detailed route 1,828 s against 1,480, the
repair on the routed database 1,431 against 1,154), so the machine ran
slower in this run, and the run's time says little about the thread
count. The boundary sessions of the views took 521 to 595 s (frozen) and
531 to 750 s (ECO), against 470 to 533 s and 460 to 631 s in rel-8.

The load average, sampled each minute, stayed at 8 to 13 while the
frozen block's views ran alone (three four-thread sessions), and reached
16 to 19 while the ECO block's build (eight threads) ran beside the
frozen block's sign-off run. From 05:50 to 06:16 UTC the ECO block's views
ran beside the frozen block's release run, which the script starts in the
background, and the project's own checks: the load average reached 23 to
26 for a few minutes with up to ten OpenROAD processes, then 15 to 17.
The sign-off command runs its own tools side by side, so the cores are
still oversubscribed in that stretch (rel-8, with eight-thread views,
reached about 25). Lowering the views' threads took 12 of the 24 threads
out of it; the sign-off command's own share was not changed, since the
project does not set it.

What this does not show
-----------------------

One run at this commit. The sign-off command's own parallelism, and the
overlap of the ECO block's build and views with the frozen block's
sign-off and release runs, were left as they are.
