One make signoff after release 1.0 (rel-2)
==========================================

Run rel-2 repeats the release run on a new machine after the changes below.
A fresh clone of 04b1f7e with an empty build folder ran
``SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1 make signoff`` on 2026-12-22, from
18:43 to 20:43 UTC, with 8 threads in every stage. Excerpts are in
``runs/excerpts/rel-2-*.txt``.

What changed since release 1.0
------------------------------

None of these changes an input of a layout stage's computation.

* The SRAM clock lead of ``make targets`` and ``make targets-eco`` is now
  measured with OpenSTA's own arrivals, one corner a session, each clock pin
  taken midway between its early and late arrival. Before, it came from the
  ``::clock_arrival`` procedures that the constraints source from the
  sign-off tool. On the rebuilt frozen database both ways give 1.589 ns at
  slow and 0.732 ns at fast over 9,900 register pins, and the check fails on
  the database of ``make targets-fault`` (0.140 and 0.068 ns).
* The evict case of the bench's ``sets`` run holds the queue head at every
  delay from 14 to 25 cycles, 18 first as before, with quarter-sample
  vectors. Mutant 27 is now caught at 17, 18, 21 and 22 cycles, where the
  catch rested on the one swept delay of 18 before. A probe monitor, built
  only into the project's own simulations because it reads the RTL's
  internal names, fails the run when a way has no held last reader in queue
  entries 0 to 3. ``make sim-monitor-fault`` shows it failing at 19 cycles.
* The LEF abstract carries the antenna figures of every signal pin (gate
  and diffusion area on its net inside the block and the wire area by
  layer), which ``write_abstract_lef`` leaves out. ``make views`` checks
  them, and ``make views-antenna-fault`` shows the check failing.
* ``SCAN_LEAF_REACH`` is a flow setting in the restitch stage's stamp, a
  comment in ``flow/cts.tcl`` names the right script, and the
  specification's pipeline table gives the command input's rate as one word
  every two cycles, as the RTL has it.

Steps
-----

::

    === layout: pass (3040 s)
    === signoff: pass (942 s)          SIGNOFF PASS avs_fmc: 29 passed
    === scanflush: pass (62 s)         8 of 8 chains
    === xcheck: pass (7 s)
    === targets: pass (54 s)           11 of 11
    === eco: pass (126 s)              built in the background meanwhile
    === release: pass (594 s)          SIGNOFF PASS avs_fmc: 30 passed
    === signoff-eco: pass (871 s)      SIGNOFF OPEN avs_fmc_eco: 29 passed; open: frozen
    === scanflush-eco: pass (56 s)     8 of 8 chains
    === targets-eco: pass (62 s)       5 of 5
    === release-eco: FAIL (957 s)       SIGNOFF FAIL avs_fmc_eco: 30 passed; failed: frozen

As at release 1.0, the make signoff script fails because the ECO block's
release run fails on its one open item, which a release does not allow.

Same databases as release 1.0
-----------------------------

Earlier the same day, on this machine, a clean clone of b85b12e (the commit
of release 1.0, with the build inputs of 193e712) was rebuilt to both final
databases before its sign-off runs were stopped; its frozen sign-off with
``--record`` had given SIGNOFF PASS with 29 checks. Every result of rel-2
was compared with that rebuild byte for byte: the synthesised netlist and
the floorplan, placement, clock-tree, routed and final databases, the final
DEF and netlist, the ECO's swap and final databases, DEF and netlist, and the
views' netlists, SDC and timing models are the same files. The GDS files
differ only in the dates of their library and cell headers (equal once those
are left out), the SPEF files only in their date line, and the abstract only
in the new antenna lines. ``--record`` left ``runs/signoff.csv`` unchanged,
so every recorded figure equals that of release 1.0.

Frozen block
------------

SIGNOFF PASS with 29 checks, and the release run SIGNOFF PASS with 30 (the
record compared 17 of 17). Slack is unchanged: setup +0.260, +1.605 and
+2.296 ns (func) and +0.260, +3.509 and +5.262 ns (shift) at slow, typical
and fast; hold +0.204, +0.116 and +0.059 ns in both modes. Hold cells 1.40%
(1,129), SRAM clock lead 1.589 ns at slow and 0.732 ns at fast. The
mutants check caught 28 of 30 and 16 of 20 in control logic with the new
evict case, with the same six survivors as before, and the gate-level runs
passed 24 of 24.

ECO block
---------

SIGNOFF OPEN with 29 checks; the one open item is ``[frozen]`` logic on its
``tool:`` row. Setup +0.079, +1.820 and +2.275 ns (func) and +0.395, +3.613
and +5.344 ns (shift); hold +0.112, +0.080 and +0.016 ns in both modes.
Sign-off counts 5,447 cells resized (the swaps), 643 added, 0 removed,
2,469 moved and 9,004 nets rerouted. ``make targets-eco``: 0 banned
instances, 64,322 of 64,322 unbanned frozen instances kept (100%), hold
cells 1.21% (1,763), lead 1.593 ns at slow and 0.733 ns at fast.

The [frozen] logic item tried again
-----------------------------------

The sign-off tool's closing notes were corrected after version 1.2, so the
item was run again alone on the rebuilt databases with signoff 1.6d
(``runs/excerpts/rel-2-frozen-logic-retry.txt``). It gives the same 15,562
changes as before: the frozen block's final database is read with the
updated Liberty, which has no model of the five banned cells, so every start
instance of a banned cell and the nets on it read as removed. The row stays
in ``signoff/pending``, and ``make targets-eco`` and sign-off ``equiv`` stand
in for it.

On the views of both levels, ``make views-antenna-fault`` failed as it
should (``1 of 380 signal pins without their antenna area, e.g. cmd_valid
(input): FAIL``), and the abstracts of both levels passed the check with 11
inputs marked as connected to nothing inside. CI (``make ci`` through
``.ci/run``) passed 9 of 9 at a29f286, the commit that records this run.

Not done
--------

The timing views were not read into a chip-level run, and the abstract's
antenna figures were not tried in a chip's antenna check. The ECO block is
still not signed off.
