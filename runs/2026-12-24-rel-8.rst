Release 1.1 rebuilt by one make signoff with the slew-table views (rel-8)
=========================================================================

Run rel-8 is one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1``
from a clean clone of 515cd0f with an empty build folder, on the machine
of run rel-7 (15 cores, 47 GB), started after rel-7's last step had been
stopped. Commit 515cd0f builds the ECO block's views in a second make
after the ECO block, the fix for the failure of rel-7 (record *A make
signoff with the slew-table views (rel-7)*). Excerpts are in
``runs/excerpts/rel-8.txt``.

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
     - 4,411
   * - frozen sign-off (``--record``)
     - SIGNOFF PASS, 29 checks
     - 901
   * - scan flush, four-state check, ``make targets``
     - pass (8 of 8 chains; 11 of 11 targets)
     - 97, 13, 102
   * - ECO block and its views (background)
     - pass
     - 1,082 (waited for)
   * - frozen release run (background)
     - SIGNOFF PASS, 30 checks
     - 
   * - ECO sign-off (``--record``)
     - SIGNOFF OPEN, 29 checks pass, open: ``[frozen]`` logic (``tool:`` row)
     - 1,028
   * - ECO scan flush, ``make targets-eco``
     - pass (8 of 8 chains; 5 of 5 targets)
     - 68, 68
   * - ECO release run
     - SIGNOFF FAIL on ``[frozen]`` logic, 30 checks pass
     - 953

The whole run took 2 h 25 min. The build log shows each ECO stage's
command once. The databases are release 1.1's to the byte (MD5 of the
frozen ``1_synth.v``, ``6_final.v``, ``6_final.def``: 5dbec11e, 1ecb9d4a,
fd68679b; of the ECO ``6_final.v``, ``6_final.def``: 296217f8, 4d538f13),
so every figure of the README's table stands as measured in rel-4:
SRAM clock lead 1.588 and 0.732 ns (ECO 1.592 and 0.733 ns), hold cells
1.40% and 1.21%, 0 banned instances and 100% kept in the ECO block.
``--record`` left ``runs/signoff.csv`` unchanged. The ``[frozen]`` logic
item gave the same 15,562 changes with signoff 1.6d.

The views
---------

This is the first ``make signoff`` that built the views with tables over
the clock and data slews, on both blocks. The twelve boundary sessions of
each block took 470 to 533 s (frozen) and 460 to 631 s (ECO), three at a
time. With eight threads a session, three sessions take 24 threads on the
15 cores; the load average reached about 25 while the ECO block's views
ran beside the frozen block's sign-off.

The views are those of rel-7 to the byte, except the ``*DATE`` line of
each SPEF file. On them ``make views-flat``, ``make views-flat-chip`` and
``make views-flat-chip-heavy`` and their ECO runs all pass at both modes
and all three corners, with no port check outside 20 ps (710 s for the
six).
