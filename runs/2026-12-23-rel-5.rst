Release 1.1 rebuilt on a replaced machine (rel-5)
=================================================

The machine of rel-4 was replaced, and its build folders went with it. Run
rel-5 rebuilt everything from committed files: on 2026-12-23, in a clean
clone of 4c6ec87 (release 1.1's layout scripts, with the chip-route check
and records after it, which no layout stage reads) with an empty build
folder and 8 threads in every layout stage, ``SIGNOFF_ARGS=--record
SIGNOFF_RELEASE=1 make signoff`` ran from 11:43 to 13:43 UTC. Excerpts are
in ``runs/excerpts/rel-5-make-signoff.txt``.

Steps
-----

::

    === layout: pass (3635 s)          the frozen block from synthesis to GDS, and its views
    === signoff: pass (789 s)          SIGNOFF PASS avs_fmc: 29 passed
    === scanflush: pass (57 s)         8 of 8 chains
    === xcheck: pass (11 s)
    === targets: pass (56 s)           11 of 11
    === eco: pass (735 s)              ECO block and its views, built meanwhile
    === release: pass (0 s)            SIGNOFF PASS avs_fmc: 30 passed (record 17 of 17)
    === signoff-eco: pass (874 s)      SIGNOFF OPEN avs_fmc_eco: 29 passed; open: frozen
    === scanflush-eco: pass (58 s)     8 of 8 chains
    === targets-eco: pass (55 s)       5 of 5
    === release-eco: FAIL (880 s)      SIGNOFF FAIL avs_fmc_eco: 30 passed; failed: frozen

As at releases 1.0 and 1.1, the script fails because the ECO block's
release run fails on its one open item. The layout step, the flow from
synthesis to GDS with the views, took an hour on this machine, most of it
the detailed route (1,241 s) and the repair on the routed database (984 s).

Same databases, same figures
----------------------------

``--record`` rewrote ``runs/signoff.csv`` for both levels, and git found no
change in it: the 15 figures of each level are those of rel-4 to the last
digit written. The stage logs give the same lines as rel-4's: the global
route at setup -0.655 ns, the routed repair's 23 margin diodes on 18 nets
(worst pin with its own metal 215.68, then 189.44), 0 router violations and
0 antenna violations after two antenna rounds, the ECO's 5,447 swapped and
643 new cells, 2,468 moved and 11,136 nets routed again, 0 router
violations after one antenna round. The worst slack per mode and corner,
read from both levels' ``report.json``, is that of rel-4:

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup slow, typical, fast (ns)
     - hold slow, typical, fast (ns)
   * - frozen, func
     - +0.260, +1.604, +2.296
     - +0.204, +0.116, +0.059
   * - frozen, shift
     - +0.260, +3.509, +5.262
     - +0.204, +0.116, +0.059
   * - ECO, func
     - +0.040, +1.818, +2.276
     - +0.111, +0.080, +0.018
   * - ECO, shift
     - +0.441, +3.636, +5.358
     - +0.111, +0.080, +0.018

``make targets``: hold cells 1.40% (1,129), SRAM clock lead 1.588 ns at
slow and 0.732 ns at fast. ``make targets-eco``: 0 banned instances, 64,346
of 64,346 unbanned frozen instances kept (100%), hold cells 1.21% (1,762),
lead 1.592 and 0.733 ns. The excerpt gives the MD5 sums of the netlists and
DEF files of both levels, so that a later rebuild can be compared byte for
byte; rel-4's files were not kept, so that comparison was not made here.

The ``[frozen]`` logic item
---------------------------

The tool again asked for every ``tool:`` row to be tried again. The ECO
block's sign-off run of rel-5 is that try: the same signoff 1.6d, the same
15,562 changes, and the item stays on its ``tool:`` row
(``runs/excerpts/rel-2-frozen-logic-retry.txt``).

Decks on the GDS of rel-5
-------------------------

After the run, ``make drc-full``, ``make antenna-kit`` and ``make
antenna-strict`` ran on the GDS files of both levels (``DECKS_LEVEL=eco``
for the ECO block). A first start of the frozen block's DRC, begun by a
wait script of its own before the GDS was written, stopped at once with
``drc full: build/avs_fmc/6_final.gds is missing``; it was started again
once the layout step had passed.

.. list-table::
   :header-rows: 1

   * - check
     - frozen block
     - ECO block
   * - kit's DRC, every table and the extra rules (no density, no
       recommended rules)
     - 0 markers in the block's own layout, 7,694 inside the kit's SRAM
       macros (14 M2.b, 7,680 metal1_pin_Offgrid); pass
     - the same; pass
   * - kit's antenna deck
     - 0 markers, pass
     - 0 markers, pass
   * - antenna deck, diffusion counted from the layer that joins it
     - 0 markers, pass
     - 0 markers, pass

The extra rules ran on one core for 3 h 1 min (frozen) and 2 h 55 min (ECO).
The markers inside the SRAM macros are the same 7,694 as on release 1.0's
GDS (record *The kit's full decks on rel-2*). So the full DRC with the
kit's extra rules has now run on the layout of release 1.1 as well, whose
24 margin diodes and their nets' wires it finds clean. Excerpts are in
``runs/excerpts/decks-rel-5.txt``.
