Release 1.1 with the margin diodes (rel-4)
==========================================

Run rel-4 built release 1.1: the blocks of release 1.0 with the margin
diodes of ``flow/antenna_margin.tcl`` (record *Diodes for the metal of a
gate's own pin*). On 2026-12-23, in a clean clone of f92bccf with 8 threads
in every layout stage, ``SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1 make
signoff`` ran from 08:12 to 09:46 UTC. Its build folder held the frozen
block's stages from synthesis to the detailed route, copied from run rel-3;
their content stamps were unchanged (the only ``stamp:`` lines are those of
the repair on the routed database and the two stages after it), so make
rebuilt the repair (968 s, 489 s before the margin step), the final database
and GDS, the whole ECO block (its repair 671 s) and every view. Excerpts are
in ``runs/excerpts/rel-4-make-signoff.txt``.

Steps
-----

::

    === layout: pass (1909 s)          repair, final, GDS and views of the frozen block
    === signoff: pass (812 s)          SIGNOFF PASS avs_fmc: 29 passed
    === scanflush: pass (57 s)         8 of 8 chains
    === xcheck: pass (13 s)
    === targets: pass (63 s)           11 of 11
    === eco: pass (729 s)              ECO block and its views, built meanwhile
    === release: pass (0 s)            SIGNOFF PASS avs_fmc: 30 passed
    === signoff-eco: pass (830 s)      SIGNOFF OPEN avs_fmc_eco: 29 passed; open: frozen
    === scanflush-eco: pass (52 s)     8 of 8 chains
    === targets-eco: pass (50 s)       5 of 5
    === release-eco: FAIL (818 s)      SIGNOFF FAIL avs_fmc_eco: 30 passed; failed: frozen

As at release 1.0, the make signoff script fails because the ECO block's
release run fails on its one open item. ``--record`` rewrote
``runs/signoff.csv``: the frozen block's setup slack +0.260011 to +0.260012
ns, hold +0.059087 to +0.059069 ns, cell area +130 um2 (the 24 diodes),
wire length -430 um; the ECO block's figures as below.

The repair on the routed database
---------------------------------

The repair itself did what it did in rel-3 (200 cells new or resized, 397
nets routed again, 177 port buffers, the lead trimmed by 3 delay buffers).
The margin step then read 2,142 nets and found 23 pins within 5% of the
limit with their own metal (worst 215.68), put 23 diodes on 18 nets in one
round, and read 0 pins after it (worst 189.44). The antenna round after that
round's route placed one more diode, on a net that OpenROAD's own check
found over the limit, so the frozen block has 24 diodes more than at release
1.0 (256 ``sg13g2_antennanp`` against 232). The router ended at 0
violations and ``check_antennas`` at 0. The final stage's nominal figures:
setup +0.295 ns at slow (+0.298 at release 1.0), hold +0.156 and +0.009 ns.
The final DEF and netlist are byte for byte those of trial margin-1; the GDS
differs only in the date fields of its records.

Frozen block
------------

SIGNOFF PASS with 29 checks, and the release run SIGNOFF PASS with 30 (the
record compared 17 of 17). Setup +0.260, +1.604 and +2.296 ns (func) and
+0.260, +3.509 and +5.262 ns (shift) at slow, typical and fast; hold
+0.204, +0.116 and +0.059 ns in both modes. Router 0, sign-off DRC 0
markers, LVS 12 of 12, antenna 0 nets. ``make targets`` 11 of 11 (hold
cells 1.40%, 1,129; lead 1.588 ns at slow, 0.732 ns at fast), scan flush 8
of 8 chains, the four-state check and the views check of both modes pass.

ECO block
---------

The ECO's own margin step read 2,132 nets and found no pin within the
margin, so it placed no diode. SIGNOFF OPEN with 29 checks; the one open
item is ``[frozen]`` logic on its ``tool:`` row (the same 15,562 changes,
``runs/excerpts/rel-2-frozen-logic-retry.txt``), and the release run fails
on it with 30 checks passing. Setup +0.040, +1.818 and +2.276 ns (func) and
+0.441, +3.636 and +5.358 ns (shift); hold +0.111, +0.080 and +0.018 ns in
both modes. Sign-off counts 5,447 cells resized, 643 added, 0 removed,
2,468 moved and 8,993 nets rerouted. ``make targets-eco``: 0 banned
instances, 64,346 of 64,346 unbanned frozen instances kept (100%), hold
cells 1.21% (1,762), lead 1.592 ns at slow and 0.733 ns at fast.

The worst setup path at slow moved from +0.079 ns (rel-3, an interpolator
path) to +0.040 ns, from ``u_list_build.slot[0]`` to the enable of the list
builder's entry clock gate (``u_list_build.u_entry_gate.u_gate``), which had
+0.084 ns in rel-3. The ECO reroutes the 11,136 nets on its swapped and new
cells from a start that now differs by 24 diodes and their nets' wires, so
its route came out a little different; the path's largest stage is a
``sg13g2_nor2_1`` driving 122 fF at 1.55 ns of slew. The repair's own
figure before routing was the same +0.067 ns as in rel-3.

Antenna decks
-------------

On the GDS files of rel-4, ``make antenna-kit`` and ``make antenna-strict``
(with ``DECKS_LEVEL=eco`` for the ECO block) found 0 markers each, on both
blocks. At release 1.0 the stricter reading had found 52 markers on 6 nets
of each block. ``make drc-full`` was started on both GDS files after the run;
the machine was replaced before it ended, so it has no result on rel-4's
files. It ran on the rebuilt GDS files of rel-5 (record *Release 1.1
rebuilt on a replaced machine (rel-5)*).
