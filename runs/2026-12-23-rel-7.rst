A make signoff with the slew-table views (rel-7)
================================================

Run rel-7 is one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1``
from a clean clone of 9f539bc with an empty build folder, on a replaced
machine (15 cores, 47 GB). It was the first whole ``make signoff`` with
the views of bbc03c2 (tables over the clock and data slews, their
OpenROAD sessions three at a time), which run rel-6 had built only by
``make views`` on its databases, and it tried the ``[frozen]`` logic row
of the ECO block again, as the tool had asked. Excerpts are in
``runs/excerpts/rel-7.txt``.

The frozen block
----------------

The layout step (every stage to GDS, and the views) passed in 4,842 s,
with the detailed route at 1,692 s and the repair on the routed database
at 1,268 s; the twelve boundary sessions of the views took 434 to 552 s
each, three at a time. The databases are release 1.1's to the byte (MD5
of ``1_synth.v``, ``6_final.v`` and ``6_final.def``: 5dbec11e, 1ecb9d4a,
fd68679b, as in rel-4 to rel-6). Sign-off gave SIGNOFF PASS (29 checks),
the release run SIGNOFF PASS (30), and the scan flush (8 of 8 chains),
the four-state check and ``make targets`` (11 of 11; SRAM clock lead
1.588 ns at slow, 0.732 ns at fast) passed. ``--record`` left
``runs/signoff.csv`` unchanged.

The ECO step failed
-------------------

``flow/signoff.sh`` of 3837415 built the ECO block and its views in one
background make, ``make -j3 -o build/avs_fmc/6_final.odb eco views-eco``.
``views-eco`` runs make again on the ECO block's results, and with ``-j3``
that second make started at once, beside the first, and built the ECO
stages too: the swap, the extraction and the repair each ran twice at the
same time on the same files (the build log shows each OpenROAD command
twice, and the runtime report each of the first two stages twice). One of
the two repair sessions stopped on a missing report (``antenna margin:
check_antennas wrote no report for net17890``); both sessions write and
delete that report under the same name, so the other session most likely
deleted it (read from the scripts, not traced). The first make failed. The other session ended and wrote
``6_repair.odb``; the second make built the final database and the views
from it, but not the GDS, which only the first make's ``eco`` target asks
for. Run rel-6 did not meet this, since its ``flow/signoff.sh`` (bdd5e53)
ran the same make without ``-j``.

The ECO block's netlist and DEF are still those of rel-4 to rel-6
(296217f8, 4d538f13), and ``make targets-eco`` passed 5 of 5 (0 banned,
100% kept, hold cells 1.21%, lead 1.592 and 0.733 ns) with the scan
flush, but without a GDS the ECO block's sign-off run gave SIGNOFF FAIL:
``drc`` and ``lvs`` stopped on the missing file, 27 checks passed (among
them ``slack``, with setup +0.040 ns and hold +0.018 ns at worst, as in
release 1.1), and ``[frozen]`` stood open on its ``tool:`` row. The ECO release run could
only fail the same way, and its sign-off process was killed after 18 s; ``make
signoff`` ended with 8 steps passed and 3 failed after 2 h 11 min.

The ``[frozen]`` logic item, tried again in this run with signoff 1.6d,
gave the same 15,562 changes as every earlier try.

The fix
-------

Commit 515cd0f runs the two makes one after the other in
``flow/signoff.sh`` (``make -j3 ... eco && make -j3 ... views-eco``), and
gives ``views-eco`` the prerequisite ``eco``, so that even ``make -j eco
views-eco`` outside make signoff finishes the ECO block before the second make starts (read from the makefile; that form was not run).
Run rel-8 is the whole ``make signoff`` again from a clean clone of the
fixed commit; its record follows this one.
