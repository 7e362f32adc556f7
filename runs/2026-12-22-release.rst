One make signoff from a clean checkout (rel-1)
==============================================

Run rel-1 is the run of release 1.0. A fresh clone of 193e712 with an empty
build folder ran ``SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1 make signoff`` on
2026-12-22, from 11:39 to 13:19 UTC, with 8 threads in every stage. The one
command built both levels, signed off each of them with ``--record``, made a
``--release`` run on each, and ran the project's own checks. Excerpts are in
``runs/excerpts/rel-1-*.txt``.

Steps
-----

::

    === layout: pass (2689 s)          route 1379 s, repair 464 s, views 276 s
    === signoff: pass (805 s)          SIGNOFF PASS avs_fmc: 29 passed
    === scanflush: pass (68 s)         8 of 8 chains
    === xcheck: pass (11 s)
    === targets: pass (52 s)           11 of 11
    === eco: pass (116 s)              built in the background meanwhile; repair 613 s
    === release: pass (547 s)          SIGNOFF PASS avs_fmc: 30 passed
    === signoff-eco: pass (810 s)      SIGNOFF OPEN avs_fmc_eco: 29 passed; open: frozen
    === scanflush-eco: pass (53 s)     8 of 8 chains
    === targets-eco: pass (45 s)       5 of 5
    === release-eco: FAIL (814 s)      SIGNOFF FAIL avs_fmc_eco: 30 passed; failed: frozen

The step times are from this machine (15 cores); the earlier run of these
stages took 5,791 s for the layout step on another machine with the same
thread count. The make signoff script fails, as it should, because the ECO
block's release run failed.

Frozen block
------------

The ``--record`` run left ``runs/signoff.csv`` unchanged: every recorded
figure equals that of runs fp1-r3 and eco-2, so this clean build gave the
same databases as the runs recorded before (the earlier clean build, on the
previous machine, had compared the netlists and databases byte for byte;
this one was compared through the figures only, as the earlier databases
were not on this machine). The release run compared the record, 17 of 17.

Slack from sign-off (worst over register, input and output paths, sign-off
extraction, 5% OCV):

======  ========================  ========================
mode    setup slow / typ / fast   hold slow / typ / fast
======  ========================  ========================
func    +0.260 / +1.605 / +2.296  +0.204 / +0.116 / +0.059
shift   +0.260 / +3.509 / +5.262  +0.204 / +0.116 / +0.059
======  ========================  ========================

Router 0 violations, sign-off routing 6 of 6, DRC 3 of 3 (0 markers), LVS
12 of 12, antenna 1 of 1. ``make targets``: hold cells 1.40% (1,129), SRAM
clock lead 1.589 ns slow and 0.732 ns fast. After the run, on the same
folder: ``make sram-window`` passed (window 1.300 to 2.091 ns slow, 0.580 to
1.544 ns fast), ``make floorcheck-final`` passed (8 chains), and the views
check passed for both modes (298 arcs, fast over slow 0.401 to 0.527).

ECO block
---------

::

    eco swap: 5447 banned instances swapped in place
    eco after swap: setup WNS 0.067 ns, TNS 0.0 ns at slow; hold WNS -0.320 ns at slow, -0.098 ns at fast
    eco after repair: setup WNS 0.067 ns, TNS 0.0 ns at slow; hold WNS 0.110 ns at slow, 0.030 ns at fast
    eco hold cells: 1763, 1.21% of the cell area
    eco cells: 5447 swapped, 0 resized by repair, 643 new; 2469 of the old ones moved in legalisation; 11136 nets routed again
    eco route: 0 router violations, 0 antenna violations after 1 antenna rounds

Banned instances 5,447 before, 0 after. 64,322 of 64,322 unbanned frozen
instances keep master, origin and orientation (100%). Sign-off's own
figures: cells_resized 5,447, cells_added 643, cells_removed 0,
cells_moved 2,469, nets_rerouted 9,004.

======  ========================  ========================
mode    setup slow / typ / fast   hold slow / typ / fast
======  ========================  ========================
func    +0.079 / +1.820 / +2.275  +0.112 / +0.080 / +0.016
shift   +0.395 / +3.613 / +5.344  +0.112 / +0.080 / +0.016
======  ========================  ========================

Router 0 violations, DRC 3 of 3, LVS 12 of 12, antenna 1 of 1.
``make targets-eco`` 5 of 5: SRAM clock lead 1.593 ns slow and 0.733 ns
fast; ``make sram-window-eco`` passed (1.291 to 1.807 ns slow, 0.576 to
1.544 ns fast).

The ECO's sign-off is SIGNOFF OPEN with one item open, ``[frozen]`` logic,
on its ``tool:`` row, and its release run is SIGNOFF FAIL on the same item,
as a release allows nothing open. The ECO block is therefore not signed off.

The [frozen] logic item tried again
-----------------------------------

After the run, on the same folder, with signoff 1.6d:

- ``signoff run signoff/avs_fmc_eco.toml --only frozen``: OPEN, 5 of 6
  items, logic with the same 15,562 changes (``_45763_ (removed)``, ...).
  The start database is read with the updated Liberty, which has no model of
  the banned cells.
- The same item with the start given as the frozen block's ``6_final.def``
  (a scratch copy of the configuration, not committed): the tool stopped
  reading the DEF (``ODB-0167 cannot file VIA GENERATE rule in technology
  (viaTop1Array)``), so the check could not run and failed.

The third way, giving sign-off the installed kit's Liberty of the banned
cells as extra views, would let a banned instance pass at sign-off, which
the kit update forbids; it was not tried. The row stays in
``signoff/pending``; ``make targets-eco`` (every unbanned frozen instance
kept) and sign-off ``equiv`` (the ECO netlist against the frozen netlist
with the same swaps, 6 of 6) stand in for it.
