The ECO block of the mended RTL rebuilt with a capacitance margin and a TopMetal1 spacing check (rel-16)
=======================================================================================================

Run rel-16 built the kit-update ECO again on the frozen block of run
rel-15, after two changes to the ECO's repair stage (a0e5bb7): its slow
parasitics are 1.176 of nominal instead of 1.12, the margin that the frozen
block's routed repair has, and after its last route
``flow/eco/metal_spacing.tcl`` reads every TopMetal1 box of the database
and sends the nets of any pair closer than 1.64 um back to the router. The
excerpt is ``runs/excerpts/rel-16.txt``.

The spacing check, seen failing first
-------------------------------------

On rel-15's ECO database (``6_repair.odb``) the check found six box pairs,
all between ``u_cache_probe.dec_wdata[0][56]`` (a wire at x = 270.50 um)
and ``[60]`` (x = 273.60 um, off the platform's TopMetal1 tracks, which lie
2.28 um apart): 1.46 um between wires and 1.53 um between via pads. These
are the three places that rel-15's sign-off found with its routing check
and the kit's TM1.b. On the same database, ``[60]`` alone was taken out
and routed again by a trial session (``detailed_route`` with the stage's
settings, 8 threads); the check then found no pair among 847 boxes.

How the run went
----------------

The run used a clean clone of a0e5bb7 with a copy of rel-15's build
folder, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1``.

1. The first start was stopped after a minute: the clone's files were
   newer than the copied results, so the date-based rules of the views
   began to build the frozen block's views again. The copied views were put
   back and the clone's files dated before the results; the content stamps
   decide the layout stages either way.
2. The second start found the frozen block up to date (layout step 8 s).
   Its sign-off with ``--record`` gave **SIGNOFF PASS** (29 checks, 1,957
   s), the scan flush 8 of 8 chains, the four-state check and ``make
   targets`` passed (12 items, size pending), and its release run gave
   **SIGNOFF PASS** (30 checks), with the figures of rel-15 (the database
   is the same). Meanwhile the ECO's repair stage took both nets of each
   pair out in its first spacing round, and the router laid the same two
   nets 1.46 um apart again (three pairs after the round). The stage was
   stopped in its second round. The script then went on to its ECO
   sign-off, which would have judged rel-15's ECO database, still in the
   folder; it was stopped within a minute of that start, before any check
   had ended.
3. The rounds were changed to take one net of a pair at a time, the
   right-hand one in odd rounds and the left-hand one in even rounds
   (7ad3e28), and ``make signoff`` got ``SIGNOFF_LEVELS=eco``, which runs
   the ECO block's steps alone (cd58e8d). ``make signoff SIGNOFF_LEVELS=eco
   SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1`` in the same clone at cd58e8d
   then built the ECO from its repair on (extraction unchanged) and ran its
   views, sign-off, scan flush, targets and release run.

The ECO block
-------------

The repair stage took 3,131 s. With the slow parasitics at 1.176 it read
setup at -0.411 ns after the swap (-0.219 ns at 1.12 in rel-15), put 9
buffers on pins over their slew or capacitance limit (4 in rel-15), and
ended at +0.070 ns setup at slow and +0.030 ns hold at fast before routing.
5,845 banned instances were swapped, 11 cells resized and 456 added; 2,652
old cells moved in legalisation and 11,819 nets were routed again. The
spacing check found the same pair of nets after the route (three pairs).
Round 1 routed ``[60]`` again and the pairs stayed; round 2 routed ``[56]``
again and none was left (850 boxes). The router counted 0 violations and
the antenna check 0. The final database reads +0.331 ns setup at slow and
+0.013 ns hold at fast on the nominal extraction.

``signoff run signoff/avs_fmc_eco.toml --record`` gave **SIGNOFF OPEN**
(not signed off): 29 passed; open: ``frozen``, on its ``tool:`` row alone
(16,107 changes, as in rel-15). Electrical passed (worst capacitance
55.13 fF of 64 at ``A_DOUT[27]`` of data way 2, worst slew 0.564 ns of
0.595 at ``A_DIN[29]`` of the averager store, both at slow), routing 6 of
6, DRC 3 of 3, LVS 12 of 12, slack 36 of 36: func setup +0.116 / +1.750 /
+2.292 ns and hold +0.163 / +0.069 / +0.018 ns at slow / typ / fast. The
record file's ECO rows were written from this run. The release run (``--release``, on the same database) compared 19 of 19
record items and gave SIGNOFF FAIL, 30 passed; failed: ``frozen``, the same
``tool:`` row, which a release run counts as failed rather than open. So
the script ended with 4 steps passed and 1 failed (``release-eco``).

``make targets-eco`` passed 5 of 5: 0 banned instances, 65,687 of 65,698
unbanned frozen instances kept (99.98%), hold cells 1.30% (1,941), SRAM
clock lead 1.604 ns at slow and 0.745 ns at fast. The ECO scan flush
passed 8 of 8 chains.

Checks outside make signoff
---------------------------

On the frozen block of rel-15 (a clone of the then head with rel-15's build
folder) and on the ECO block of this run:

- ``make views-flat``, ``views-flat-chip``, ``views-flat-chip-heavy`` and
  their ``-eco`` forms: pass at both modes and three corners on both
  blocks (678 or 681 port checks each, none outside the tolerance). Output
  setup is 5 to 18 ps pessimistic in the plain comparison; the chip point
  is within 6 ps optimistic and 17 ps pessimistic, the heavy point within
  11 ps optimistic and 14 ps pessimistic (frozen) and 9 and 14 ps (ECO).
- ``make sram-window`` and ``sram-window-eco``: pass; windows 1.108 to
  2.082 ns (frozen) and 1.099 to 1.833 ns (ECO) at slow, 0.508 to 1.641
  and 0.504 to 1.643 ns at fast.
- ``make views-chip-route`` (both blocks): 380 pins, 0 router violations,
  0 nets unrouted. ``make views-chip-antenna`` (both blocks): the four
  cases give the expected results.
- ``make antenna-kit`` and ``antenna-strict`` on the frozen GDS: 0 markers
  in the block's own layout. On the ECO GDS (``DECKS_LEVEL=eco``)
  both gave 0 markers as well (``antenna-strict`` ended at 21:46 UTC).
- ``make drc-full`` (three processes) on the frozen GDS had not ended when
  this record was written (37 of its 39 rule sets done); it was not run on
  the ECO GDS.

CI (``.ci/run`` in a fresh clone of cd58e8d, empty build folder and HOME)
passed 9 of 9 in 1,271 s, beside this run's ECO stages.
