Release 1.1 rebuilt with the frozen release run ahead of the ECO views (rel-10)
===============================================================================

Run rel-10 is one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1``
from a clean clone of 865c3d6 with an empty build folder, on a replaced
machine (15 cores, 47 GB), from 09:10:37 to 11:20:54 UTC. Commit 865c3d6
changes only the order in ``flow/signoff.sh``: the ECO block's stages
still build in the background beside the frozen block's record run, but
the ECO block's views now start only after the frozen block's release run
has ended. Excerpts are in ``runs/excerpts/rel-10.txt``.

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
     - 3,351
   * - frozen sign-off (``--record``)
     - SIGNOFF PASS, 29 checks
     - 767
   * - scan flush, four-state check, ``make targets``
     - pass (8 of 8 chains; 11 of 11 targets)
     - 47, 6, 43
   * - frozen release run (waited for)
     - SIGNOFF PASS, 30 checks
     - 619
   * - ECO stages (built meanwhile), then the ECO views
     - pass
     - 776 (waited for)
   * - ECO sign-off (``--record``)
     - SIGNOFF OPEN, 29 checks pass, open: ``[frozen]`` logic (``tool:`` row)
     - 835
   * - ECO scan flush, ``make targets-eco``
     - pass (8 of 8 chains; 5 of 5 targets)
     - 63, 68
   * - ECO release run
     - SIGNOFF FAIL on ``[frozen]`` logic, 30 checks pass
     - 1,249

The databases are release 1.1's to the byte (MD5 of the frozen
``1_synth.v``, ``6_final.v``, ``6_final.def``: 5dbec11e, 1ecb9d4a,
fd68679b; of the ECO ``6_final.v``, ``6_final.def``: 296217f8, 4d538f13),
so every figure of the README's table stands as measured in rel-4. The
targets lines give the same SRAM clock lead (1.588 and 0.732 ns; ECO 1.592
and 0.733 ns), hold cells 1.40% and 1.21%, 0 banned instances and 100%
kept. ``--record`` left ``runs/signoff.csv`` unchanged. The ``[frozen]``
logic item gave the same 15,562 changes with signoff 1.6d. The build log
shows each ECO stage's command once. The views were not compared with an
earlier run's, since the machine was replaced and rel-9's build folder was
gone; the six views comparisons were not run again within the run.

Afterwards, in a later session on the same machine, the six comparisons
ran on rel-10's views in that clone's build folder (``make views-flat``,
``views-flat-chip``, ``views-flat-chip-heavy`` and their ``-eco`` forms,
80 to 87 s each): each passed at both modes and all three corners, with
the model off the flat block by at most 19 ps pessimistic on output
setup (``views-flat``, both blocks), 6 ps optimistic at the first chip
point and 11 ps optimistic at the second, the figures that the README
gives (``runs/excerpts/rel-10-views-flat.txt``).

Time and load
-------------

The whole run took 2 h 10 min (7,817 s), against 2 h 50 min for rel-9
and 2 h 25 min for rel-8. The unchanged stages ran faster on this machine
(detailed route 1,253 s against 1,828 in rel-9; repair on the routed
database 985 against 1,431), so the run's time says little about the
schedule.

The log times give the order that 865c3d6 asks for: the ECO stages ended
at 10:18:53, beside the frozen block's sign-off run (ended 10:19:03); the
frozen release run ended at 10:30:59; the ECO views started at 10:31:23
and ended at 10:43:56; the ECO sign-off run began after them.

The load average (1 minute), sampled each minute, by stretch:

- frozen sign-off run with the ECO stages beside it (10:06 to 10:19):
  7.4 to 19.9, above 15 for three samples (10:08 to 10:10), up to seven
  OpenROAD processes;
- frozen release run and the project's own checks (10:19 to 10:31): 2.9
  to 13.0;
- ECO views alone (10:31 to 10:44): 2.8 to 13.0, three OpenROAD sessions;
- ECO sign-off and release runs: at most 12.6 and 14.0.

In rel-9 the ECO views beside the frozen release run had reached 23 to
26. The peak is now the ECO block's build (eight threads) beside the
frozen sign-off run, 19.9 for about three minutes, as in rel-9 (16 to
19). The ECO boundary sessions took 287 to 322 s, against 531 to 750 s in
rel-9.

What this does not show
-----------------------

One run at this commit, on a faster-running machine than rel-9's, so the
times of the two runs do not isolate the schedule. The sign-off
command's own parallelism was not changed, since the project does not set
it, and the ECO build beside the frozen sign-off run still takes the load
over the core count for about three minutes.
