Release 1.1 rebuilt once more on the same machine, views compared (rel-11)
==========================================================================

Run rel-11 is one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1``
from a clean clone of acdd072 with an empty build folder, on the machine
of rel-10 (15 cores, 47 GB), from 14:42:51 to 16:56:49 UTC. Commit acdd072
has the flow, constraints, RTL and sign-off files of 865c3d6 (rel-10); the
commits between them change run records and the README only. The run was
made to compare the hand-off views of two whole runs on one machine, which
rel-10 could not do (rel-9's build folder was gone with its machine), and it
tried the ``[frozen]`` logic item again inside the ECO block's sign-off run.
Excerpts are in ``runs/excerpts/rel-11.txt``.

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
     - 3,881
   * - frozen sign-off (``--record``)
     - SIGNOFF PASS, 29 checks
     - 763
   * - scan flush, four-state check, ``make targets``
     - pass (8 of 8 chains; 11 of 11 targets)
     - 50, 7, 48
   * - frozen release run (waited for)
     - SIGNOFF PASS, 30 checks
     - 652
   * - ECO stages (built meanwhile), then the ECO views
     - pass
     - 918 (waited for)
   * - ECO sign-off (``--record``)
     - SIGNOFF OPEN, 29 checks pass, open: ``[frozen]`` logic (``tool:`` row)
     - 853
   * - ECO scan flush, ``make targets-eco``
     - pass (8 of 8 chains; 5 of 5 targets)
     - 48, 44
   * - ECO release run
     - SIGNOFF FAIL on ``[frozen]`` logic, 30 checks pass
     - 774

The databases are release 1.1's to the byte (MD5 of the frozen
``1_synth.v``, ``6_final.v``, ``6_final.def``: 5dbec11e, 1ecb9d4a,
fd68679b; of the ECO ``6_final.v``, ``6_final.def``: 296217f8, 4d538f13),
so every figure of the README's table stands as measured in rel-4. The
targets lines give the same SRAM clock lead (1.588 and 0.732 ns; ECO 1.592
and 0.733 ns), hold cells 1.40% and 1.21%, 0 banned instances and 100%
kept. ``--record`` left ``runs/signoff.csv`` unchanged. The ``[frozen]``
logic item gave the same 15,562 changes with signoff 1.6d. The build log
shows each ECO stage's command once.

Views against rel-10's
----------------------

Each of the 20 files of each block's views (LEF, netlists with and without
supplies, SPEF at three corners, SDC of both modes, and the Liberty models
of both modes at three corners with their ``_min`` views) was compared
with ``cmp`` against the file of the same name in rel-10's build folder,
and each SPEF file again without its ``*DATE`` line: on both blocks 17
files are identical and the three SPEF files differ in the ``*DATE`` line
only. Since rel-10's views pass the six views comparisons (record *Release
1.1 rebuilt with the frozen release run ahead of the ECO views (rel-10)*),
so do rel-11's; the comparisons were not run again on rel-11's folder.

Time and load
-------------

The whole run took 2 h 14 min (8,038 s), against 2 h 10 min for rel-10 on
the same machine. The stages took 10 to 20% longer than in rel-10
(detailed route 1,451 s against 1,253; repair on the routed database
1,127 against 985; the ECO boundary sessions 349 to 378 s against 287 to
322). Of the project's own work, only the six views comparisons on rel-10's
folder (one core, about 80 s each) ran beside it, from 14:43 to about
14:52, before detailed routing began; the rest of the difference is the
machine's.

The order is rel-10's: the ECO stages ended at 15:59:46, beside the
frozen block's sign-off run (ended 16:00:09); the frozen release run ended
at 16:12:46; the ECO views ran from 16:13:12 to 16:28:07; the ECO sign-off
run began after them.

The load average (1 minute), sampled each minute, peaked at 20.68
(15:50:51) with 17.36 and 16.99 in the minutes either side, while the ECO
block's build ran beside the frozen sign-off run, as in rel-10 (19.9 for
about three minutes); it stayed at or under 13.0 in every other stretch,
the ECO views included.

What this does not show
-----------------------

Two runs of one set of inputs on one machine give the same databases and
views; that says nothing of another OpenROAD or kit version. The three
minutes over the core count with the ECO build beside the frozen sign-off
run are still there and are left as they are.
