Diodes for the metal of a gate's own pin
========================================

The record *The kit's full decks on rel-2* found six nets of both blocks
over the antenna ratio of 200 under the stricter reading of ``make
antenna-strict`` (a diffusion protects a gate only from the layer that
joins it): 216.9, 206.7, 206.7 and 203.7 into SRAM inputs, 200.6 and 200.3
into cells. OpenROAD's ``check_antennas``, which the flow's antenna rounds
use, passed them by under 4%, since it leaves out the metal of the gate's
own pin: a standard cell's Metal1 pin, or the SRAM's wiring from its pin to
the gate, which the macro's LEF gives as ``ANTENNAPARTIALMETALAREA``.
``repair_antennas -ratio_margin 10`` placed no diode on them, as it works
only on nets that the check finds over the limit.

The fix
-------

``flow/antenna_margin.tcl`` runs after the antenna rounds of the routed
repair (``make repair``) and of the ECO's repair. For each gate pin that
OpenROAD leaves unprotected on a layer (its required cumulative ratio is
the layer's plain limit, not a diffusion's), it adds the pin's own metal up
to that layer, divided by the pin's gate area, to OpenROAD's cumulative
ratio there. Both areas are read from the kit's LEF: a macro pin's
``ANTENNAPARTIALMETALAREA`` by layer, a cell pin's Metal1 rectangles. A pin
whose sum comes within ``ANTENNA_PIN_MARGIN`` (5%) of the limit gets an
``sg13g2_antennanp`` beside it: 23 um in front of a macro's pin edge (the
halo and 3 um), or at the cell. The diodes are legalised with every other
cell locked, their nets' wires are taken out and routed again after an
incremental global route, and OpenROAD's own antenna rounds follow. Rounds
repeat until no pin is within the margin, at most ``ROUTE_ANTENNA_ROUNDS``
(4) in the frozen flow and ``ECO_ANTENNA_ROUNDS`` (3) in the ECO.

The nets read are those with a macro input (2,123) and those that OpenROAD
finds over the layers' cumulative limits lowered by the margin and by 8,
just over the largest own metal of a cell input (7.47, on the ``SH`` pin of
``sg13g2_sighold``). The lowered limits are set back before anything else
runs, and the script fails if one is not.

The reading against the deck
----------------------------

In a scratch session on the frozen block's final database of rel-3, the
script's reading put the same six gates over 200, and no other:

.. list-table::
   :header-rows: 1

   * - gate (stricter deck)
     - pin that the reading names
     - deck
     - reading
   * - averager store, (2248.810, 732.585)
     - ``u_avg.u_store.u_macro/A_BIST_ADDR[4]`` at (2210.050, 730.200)
     - 216.9 from Metal4
     - 215.68 on Metal4
   * - averager store, (2215.210, 414.355)
     - ``u_avg.u_store.u_macro/A_DIN[57]``
     - 206.7 from Metal3
     - 205.48 on Metal3
   * - data way 0, (183.055, 1335.850)
     - ``u_cache_read.g_way[0].u_data.u_macro/A_DIN[15]`` at (183.540, 1330.690)
     - 206.7 from Metal4
     - 205.48 on Metal4
   * - data way 3, (1864.245, 156.970)
     - ``u_cache_read.g_way[3].u_data.u_macro/A_ADDR[7]`` at (1867.270, 202.550)
     - 203.7 from Metal3
     - 202.47 on Metal3
   * - ``u_avg.forward_2[44]``, pin D
     - the same
     - 200.6 from Metal4
     - 200.58 on Metal4
   * - ``place17130``, pin A
     - the same
     - 200.3 from Metal4
     - 200.30 on Metal4

The reading is 1.2 under the deck on the SRAM gates and equal on the cells;
the 5% margin (10 of ratio) covers that. 23 pins were within the margin,
from 215.68 down to 190.30. The deck record had tied three of the four
SRAM gates to no net; the reading pairs them with the pins above by layer,
figure and the macro they are in, and the markers went once those pins had
their diodes (trial below).

Trial margin-1
--------------

``make repair`` and the final database and GDS in a work tree on a copy of
rel-3's frozen build folder (stages to the detailed route unchanged), with
the script of f92bccf less its two lines that keep the per-net counts out
of the log. The repair stage's log:

::

    antenna margin: 23 pins within 5% of the limit with their own metal, worst 215.68; 2142 nets read (2123 with a macro input, 19 others)
    antenna margin round 1: 23 diodes on 18 nets
    antenna margin: 0 pins within 5% of the limit with their own metal, worst 189.44; 2132 nets read (2123 with a macro input, 9 others)
    repair: 0 router violations, 0 antenna violations after 2 antenna rounds

One round of 23 diodes on 18 nets left no pin within the margin; the
detailed route after it took 2 minutes and ended at 0 violations. The final
stage's nominal timing moved from +0.298 to +0.295 ns of setup at slow, and
hold stayed at +0.156 (slow) and +0.009 ns (fast) on the flow's own
extraction. ``make antenna-strict`` on the trial's GDS: 0 markers, pass
(was 52 markers on 6 nets). The ECO on that database (``make eco``) read the
same 2,132 nets, found no pin within the margin after its own rerouting and
placed no diode; its summary is otherwise that of rel-3 (1,762 hold cells
against 1,763).
``make antenna-strict DECKS_LEVEL=eco`` on the trial ECO block's GDS: 0
markers, pass (was 52 markers on 6 nets).
