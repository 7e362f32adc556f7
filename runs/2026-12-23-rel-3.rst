One make signoff on a replaced machine (rel-3)
==============================================

The machine of run rel-2 was replaced, and its build folder went with it.
Run rel-3 rebuilt every result from the committed files in a fresh clone
with an empty build folder, on 2026-12-23, with 8 threads in every layout
stage:

1. ``make gds`` and then ``make eco`` at d3a3e68, from 04:07 to 05:04 UTC:
   the frozen block from synthesis to GDS (46 minutes of stages, 27 of them
   the detailed route and 8 the repair on the routed database) and the ECO
   block on its final database (12 minutes, 10 of them its repair).
2. After a pull to 4bafb23, which changes the views' scripts and no input
   of a layout stage, ``SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1 make
   signoff`` from 05:21 to 06:50 UTC. Its layout step found every layout
   stage's content stamp unchanged (no ``stamp: ... changed`` line) and
   built only the views, and the sign-off runs judged the databases of
   step 1.

Excerpts are in ``runs/excerpts/rel-3-make-signoff.txt``.

Steps
-----

::

    === layout: pass (890 s)           views only
    === signoff: pass (954 s)          SIGNOFF PASS avs_fmc: 29 passed
    === scanflush: pass (70 s)         8 of 8 chains
    === xcheck: pass (13 s)
    === targets: pass (73 s)           11 of 11
    === eco: pass (0 s)                its views built in the background meanwhile
    === release: pass (825 s)          SIGNOFF PASS avs_fmc: 30 passed
    === signoff-eco: pass (1054 s)     SIGNOFF OPEN avs_fmc_eco: 29 passed; open: frozen
    === scanflush-eco: pass (69 s)     8 of 8 chains
    === targets-eco: pass (59 s)       5 of 5
    === release-eco: FAIL (1053 s)     SIGNOFF FAIL avs_fmc_eco: 30 passed; failed: frozen

As at release 1.0 and in rel-2, the make signoff script fails because the
ECO block's release run fails on its one open item.

``--record`` left ``runs/signoff.csv`` unchanged, so every recorded figure
equals that of release 1.0 and run rel-2. No file of rel-2 was left to
compare byte for byte.

Frozen block
------------

SIGNOFF PASS with 29 checks, and the release run SIGNOFF PASS with 30 (the
record compared 17 of 17). Setup (the worst of register, input, output and
recovery paths) +0.260, +1.605 and +2.296 ns (func) and +0.260, +3.509 and
+5.262 ns (shift) at slow, typical and fast; hold +0.204, +0.116 and
+0.059 ns in both modes. ``make targets`` 11 of 11, scan flush 8 of 8
chains, the four-state check and the views check of both modes pass.

ECO block
---------

SIGNOFF OPEN with 29 checks; the one open item is ``[frozen]`` logic on its
``tool:`` row, and the release run fails on it with 30 checks passing.
Setup +0.079, +1.820 and +2.275 ns (func) and +0.395, +3.613 and +5.344 ns
(shift); hold +0.112, +0.080 and +0.016 ns in both modes. Sign-off counts
5,447 cells resized, 643 added, 0 removed, 2,469 moved and 9,004 nets
rerouted. ``make targets-eco``: 0 banned instances, 64,322 of 64,322
unbanned frozen instances kept (100%), hold cells 1.21% (1,763), lead
1.593 ns at slow and 0.733 ns at fast.

The [frozen] logic item, tried again
------------------------------------

The sign-off tool asked again for every ``tool:`` row to be tried again.
The ECO block's sign-off run of rel-3 includes the item, with signoff 1.6d
on the rebuilt databases: the same 15,562 changes, so the row stays in
``signoff/pending`` (``runs/excerpts/rel-2-frozen-logic-retry.txt`` holds
this try and the earlier ones).

Views
-----

The views that ``make signoff`` wrote here are those of 4bafb23. The
``_min`` views were then rewritten in the same folder at f0383d9 (``make
views views-eco``; only the model step reran), and run views-flat-2
compared them with the flat blocks (record *Timing models with their
boundary figures*). Sign-off reads no view. The ``func`` models that
``make views`` wrote here at 4bafb23 and those of an earlier build from the
same database in another folder differed only in the order of the two
timing groups of ``hresetn`` (one for each clock), with the same figures;
the model writer's order of those groups is not fixed. A third build, from
an empty folder at 4f41d0a, wrote all twelve models byte for byte as the
ones here. CI (``make ci`` through
``.ci/run``) passed 9 of 9 at 4bafb23 from a fresh clone with an empty
HOME.

Not done
--------

The timing views were not read into a chip-level run, and the abstract's
antenna figures were not tried in a chip's antenna check. The ECO block is
still not signed off.
