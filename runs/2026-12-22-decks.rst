The kit's full decks on rel-2
=============================

Sign-off's DRC leaves the kit's extra rules out over 10,000 cells, and its
antenna check judges the database, not the drawn layout. The tool's closing
notes also say that the kit's antenna deck passes a gate whose driver only a
higher metal joins, and give a stricter copy of that deck. This run puts the
GDS of both blocks of run rel-2 (clean clone of 04b1f7e, the databases of
release 1.0) through the kit's full DRC, the kit's antenna deck and the
stricter copy, with ``make drc-full``, ``make antenna-kit`` and
``make antenna-strict`` at b8d42b2 on 2026-12-22. Excerpts are in
``runs/excerpts/decks-rel-2.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - frozen block
     - ECO block
   * - kit's DRC, every table and the extra rules (no density, no
       recommended rules)
     - 0 markers in the block's own layout, 7,694 inside the kit's SRAM
       macros; pass
     - the same; pass
   * - kit's antenna deck
     - 0 markers, pass
     - 0 markers, pass
   * - antenna deck, diffusion counted from the layer that joins it
     - 52 markers on 6 nets, FAIL
     - 52 markers on 6 nets, FAIL

The kit's runner splits the main deck into 37 rule tables and runs the
extra rules (``sg13g2_maximal.drc``, 284 rules) as one more set, six sets at
a time. The tables took about 30 minutes on each block; the extra rules ran
in KLayout's deep mode on one core for 3 h 10 min (frozen) and 2 h 59 min
(ECO), with no line of progress in their log until the end, and found
nothing. All 7,694 markers of each block lie inside the kit's SRAM macros:
14 of M2.b in the cells ``RM_IHPSG13_1P_MATRIX_64x96`` and
``RM_IHPSG13_1P_COLUMN_64``, and 7,680 of ``metal1_pin_Offgrid`` at pin
shapes of the macros' own cells, every point of which lies inside a
macro's outline. Sign-off takes the macros as black boxes, which is why its
DRC, run with the same main deck, counts none of them.

Two earlier tries of the extra rules were stopped: a pair of runs of the
same command started by hand before the make targets were written (after 55
minutes, for the make runs), and a copy of the extra-rule deck in tiled flat
mode (400 um tiles, 8 threads), which grew past 23 GB of memory in 13
minutes on this 47 GB machine with the other runs on it.

Antennas under the stricter reading
-----------------------------------

The six nets are the same in both blocks, since the ECO rerouted none of
them. Each is given by one gate's place and its largest cumulative ratio
(Metal1 up to the layer, against 200 without a diode):

.. list-table::
   :header-rows: 1

   * - gate at (um)
     - inside
     - ratio
     - OpenROAD's figure on the same layer
   * - 2248.810, 732.585
     - averager store (SRAM)
     - 216.9 from Metal4
     - not identified
   * - 183.055, 1335.850
     - data way 0 (SRAM)
     - 206.7 from Metal4
     - not identified
   * - 2215.210, 414.355
     - averager store, ``A_DIN[57]`` (net17867)
     - 206.7 from Metal3
     - 196.55 on Metal3
   * - 1864.245, 156.970
     - data way 3 (SRAM)
     - 203.7 from Metal3
     - not identified
   * - 2108.340, 257.760
     - ``u_avg.forward_2[44]``, pin D (net22227)
     - 200.6 from Metal4
     - 199.63 on Metal4
   * - 324.845, 973.595
     - ``place17130`` (``sg13g2_buf_2``), pin A (net17131)
     - 200.3 from Metal4
     - 199.61 on Metal4

The two cell gates were found from the instance at the gate's place, and
the SRAM gate at (2215.210, 414.355) from the macro pin 5.5 um away, whose
net carries the same split of ratio over the layers. Their figures were
read with ``flow/antenna_nets.tcl`` (``check_antennas -net -verbose``) on
the frozen database. The other three gates lie 39 to 45 um from the nearest
macro pin, and their nets were not identified.

Why OpenROAD passed them: both count the same wires, but the drawn layout
also holds the metal of the gate's own pin. For a standard cell that is its
Metal1 pin (0.69 and 0.95 of ratio on the two nets above). For an SRAM input
it is the macro's own wiring from the pin to the gate, which the macro's LEF
gives as ``ANTENNAPARTIALMETALAREA`` (1.794 um2 on Metal2 for ``A_DIN``,
about 9 of ratio on a 0.20 um2 gate) and which OpenROAD's check leaves out.
All six then pass in OpenROAD by under 4%, and the kit's own deck passes them
because the driver joins on Metal5 or higher. In the layer order of
manufacture, their lower metal is made before the driver protects them.

The tool's notes allow a ratio up to 220 in the case they describe, and all
six stay under it, but the target is no antenna at all, so this stands as a
weak point of both blocks, listed in the README. A fix needs a route: a
diode at each gate whose cumulative ratio, with the pin's own metal added,
comes within 10% of the limit. ``repair_antennas -ratio_margin 10`` does
not do that: a try on the ECO database in a scratch session found 0
violations and placed no diode. Neither released database was changed.

The fault case
--------------

``make decks-fault`` writes a small layout of our own
(``flow/deck_fault_gds.py``): a Metal2 wire 0.10 um wide, and a gate of
0.065 um2 under a 100 um2 Metal2 plate with no diffusion on its net. The
kit's DRC reports M2.a and LU.b on it and fails, and both antenna decks
report a ratio of 1540.9 and fail.
