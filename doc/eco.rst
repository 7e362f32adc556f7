Kit update ECO
==============

The late kit update bans the delay gates and the drive-1 buffer and
inverter, and raises the wire capacitance per unit length. We take it onto
the signed-off frozen block as an ECO on the block's final database, so the
frozen RTL, scripts and database stay as they are and make still rebuilds
them. The ECO has a build folder of its own (``build/avs_fmc_eco/``) and a
sign-off configuration of its own (``signoff/avs_fmc_eco.toml``), which
includes the same limits as the frozen block's.

The updated kit
---------------

``flow/eco/kit_update.py`` builds the updated kit from the installed one at
every run, into ``build/avs_fmc_eco/kit/``. Nothing of it is committed. The
folder has the kit's own layout (``libs.ref/`` and ``platform/``), so the
flow's scripts run on it unchanged once ``KIT_REF`` and ``PLATFORM_DIR``
point there. The cell LEF and every SRAM view are the kit's, linked.

.. list-table::
   :header-rows: 1

   * - view
     - installed kit
     - update
   * - Liberty, slow, typical and fast
     - 84 cells
     - 79 cells, without ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
       ``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_1`` and ``sg13g2_inv_1``
   * - layer RC, Metal2 to Metal5
     - the platform's ``setRC.tcl``
     - capacitance x1.10
   * - layer RC, TopMetal1
     - not in ``setRC.tcl``, so the timer takes the LEF's
       1.108e-4 pF/um
     - ``set_layer_rc`` at 1.175e-4 pF/um (x1.06)
   * - ``set_wire_rc``, signal and clock
     - the platform's
     - capacitance x1.10, since nearly all wire lies on Metal2 to Metal5
   * - extraction rules
     - ``IHP_rcx_patterns.rules``
     - coupling and fringe of every Metal2 to Metal5 table x1.10, of
       every TopMetal1 table x1.06, resistance tables as they are

Every raised figure is rounded up, so the rounding never gives back part of
the increase. The rules keep the kit's file name in a folder of their own
(``kit/rcx/IHP_rcx_patterns.rules``). Sign-off spreads nominal rules of that
name into its slow and fast corners (x1.12 and x0.88 on capacitance), and
under any other name it would judge the update without that spread.

``make eco-kit-check`` (``flow/eco/check_kit.py``) compares the update with
the installed kit. It passes only if exactly the five cells are gone, every
other cell and the library header are the kit's word for word, the SRAM
views are the kit's, every layer and via resistance is at least the kit's,
every capacitance is at least the kit's times the update's factor, and every
line of the rules is the kit's apart from the raised capacitances. The check
states the update's cells and factors itself, so a wrong figure in the
script cannot pass its own check. ``make eco-kit-check-fault`` breaks a copy
three ways (``sg13g2_buf_2`` renamed ``sg13g2_buf_1`` in the typical
Liberty, the kit's own rules, the kit's TopMetal1 capacitance) and passes
only if the check fails on each.

Stages
------

The ECO starts from the frozen block's final database, ``ECO_FROZEN_DB``
(``build/avs_fmc/6_final.odb`` by default), and keeps its file names, so
``6_final.odb`` of the ECO folder is the ECO block.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - output
     - what it does
   * - ``eco-kit``
     - ``flow/eco/kit_update.py``
     - ``kit/``
     - the updated kit
   * - ``eco-swap``
     - ``flow/eco/swap.py``
     - ``6_eco_swap.odb``, ``1_synth.v``
     - every banned instance swapped in place: ``sg13g2_buf_1`` and
       ``sg13g2_inv_1`` for their drive-2 cells, each delay gate for an
       ``sg13g2_buf_2`` on the same nets; the same swaps in the frozen
       synthesised netlist, which is the reference of equivalence
   * - ``eco-extract``
     - ``flow/eco/extract.tcl``
     - ``6_eco_slow.spef``, ``6_eco_fast.spef``
     - the frozen wires extracted with the updated rules, with the fast
       spread of sign-off (x0.88) and at slow 5% over its spread (x1.176
       for x1.12)
   * - ``eco-repair``
     - ``flow/eco/repair.tcl``
     - ``6_repair.odb``
     - electrical, setup and hold repair on the updated Liberty and those
       parasitics, legalisation, incremental routing, fill, detailed
       routing, antenna rounds and the TopMetal1 spacing check
   * - ``eco-final``
     - ``flow/final.tcl``
     - ``6_final.odb``, DEF, netlist, SPEF
     - the frozen flow's final stage on the ECO folder and the updated kit
   * - ``eco``
     - ``flow/gds.py``
     - ``6_final.gds``
     - the frozen flow's GDS stage
   * - ``targets-eco``
     - ``flow/eco/check_eco.py``
     - ``targets/targets.txt``
     - the ECO's own targets, below
   * - ``views-eco``
     - ``flow/views.tcl``
     - ``views/``
     - the hand-off views of the frozen block, for the ECO block on the
       updated Liberty and rules

The repair reads the updated Liberty at slow and fast in one session and the
extracted parasitics of the frozen wires. Hold repair judges every fix at
both corners at once and inserts none that would break setup, and setup is
repaired before and after it without buffer removal, which would take the
hold cells out again. The delay gates become plain buffers first, so the
hold that they gave is repaired again with the cells that the update leaves.
Every cell that the repair did not create, resize or swap is ``LOCKED``
while the new cells are legalised and while antenna diodes are placed, and
``PLACED`` again after. The wires of every net on a changed cell are taken
out and routed again, after an incremental global route. Antenna
diodes come in rounds after the detailed route. In a trial with diodes
placed before it, on the wires kept from the frozen block, the router
stopped on 238 scan inputs without pin access (``DRT-1231``). After them,
the frozen flow's reading of each gate pin with its own metal
(``flow/antenna_margin.tcl``, ``ANTENNA_PIN_MARGIN``) puts a diode beside
any pin that the rerouted wires bring within the margin of the limit, with
every other cell locked.

The repair judges slew and capacitance at slow on the frozen wires at 1.176
times their nominal capacitance, 5% above sign-off's spread, as the frozen
block's routed repair does: the rerouted wires come after its checks, and
at x1.12 the ECO of the mended RTL left an SRAM output at 64.42 fF (limit
64) and an SRAM address at 0.601 ns of slew (limit 0.595) in sign-off (run
rel-15). After the last route ``flow/eco/metal_spacing.tcl`` reads every
TopMetal1 box of the database (routed segments, via pads and the grid's
wires) and finds pairs of different nets closer than the layer's spacing,
1.64 um, at any run length or corner to corner. The same run's route left
a rerouted wire 1.46 um from another net's, which sign-off's routing check
and the kit's TM1.b found while the detailed router counted no violation:
the platform's TopMetal1 tracks lie 2.28 um apart, less than width and
spacing (3.28 um). On that database the check finds the six box pairs of
those two nets. One net of each pair loses its wire and is routed again
beside the other, which stays: the right-hand net in odd rounds, the
left-hand one in even rounds, with the antenna rounds after each route, for
at most ``ECO_SPACING_ROUNDS`` rounds. A pair left after them stops the
stage, and the pairs of the last check are in
``reports/6_eco_metal_spacing.txt``. Taking both nets out at once did not
serve: the router laid the same two nets 1.46 um apart again (run rel-16,
first try). In run rel-16 the same pair came back after the ECO route,
stayed after the right-hand net was routed again, and was gone once the
left-hand net was.

.. list-table::
   :header-rows: 1

   * - setting
     - default
     - used by
   * - ``ECO_FROZEN_DB``
     - ``$(FLOW_RESULTS)/6_final.odb``
     - swap, extraction, ``targets-eco``
   * - ``ECO_RESULTS``
     - ``build/avs_fmc_eco``
     - every ECO target
   * - ``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``
     - 0.05 ns, 0.03 ns
     - repair
   * - ``ECO_HOLD_BUFFER_PERCENT``
     - 10
     - hold repair's bound on new buffers, as a share of the instances
   * - ``ECO_REPAIR_DESIGN``
     - 1
     - slew and capacitance repair before timing repair
   * - ``ECO_ROUTE_ITERATIONS``, ``ECO_ANTENNA_ROUNDS``, ``ECO_SPACING_ROUNDS``
     - 64, 3, 3
     - detailed routing

Some steps are not what one would expect:

- The swap runs on OpenDB alone, in a stage of its own. With the updated
  Liberty loaded, the timer's callback on ``swapMaster`` finds no Liberty
  cell for the banned master and crashes.
- The frozen database is extracted, not the swapped one. A swapped cell's
  pins no longer meet the wires, and extraction leaves such pins out of the
  SPEF (130 nets came out with no pin at all).
- A swapped cell that keeps its place is moved onto it again after
  legalisation, so that the incremental global router takes its nets as
  changed and gives them new guides.
- The detailed router misreads a stored wire that turns just before a point
  with an extension, takes it for a diagonal and stops (``DRT-1010``). Wires
  take that form at the SRAMs' off-grid pins once extraction has put them in
  order, so before every detailed route the wires of such nets are taken out
  as well, and the count is recorded.

Targets of the ECO
------------------

``make targets-eco`` judges the targets that sign-off does not measure, on
the ECO's final database, and writes their figures to
``build/avs_fmc_eco/targets/targets.txt``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - what is counted
   * - ``banned_instances``
     - 0
     - instances of any of the five banned cells
   * - ``kept_share_pct``
     - at least 90%
     - every instance of the frozen final database except fill and the
       banned cells; it is kept if the ECO database has an instance of that
       name with the same master, origin and orientation
   * - ``hold_cell_area_pct``
     - under 8% of the cell area
     - instances named ``hold<N>`` by hold repair and any delay gate, as
       ``make targets`` counts them
   * - ``sram_clock_lead_slow``, ``sram_clock_lead_fast``
     - the frozen block's ranges
     - the measurement of ``make targets`` (``flow/clock_lead.tcl``) on the
       ECO's final database, its SPEF and the updated Liberty

``make targets-eco-fault`` turns one inverter back into ``sg13g2_inv_1`` and
moves every eighth cell by one site in a copy of the ECO database, and
passes only if the check fails on the banned instance and on the kept share.

Sign-off
--------

``signoff/avs_fmc_eco.toml`` includes the locked
``signoff/avs_fmc_eco.limits.toml``, names the updated Liberty and the
updated rules for each of the three corners, and takes everything else from
the frozen block's configuration. Equivalence is judged against the frozen
block's synthesised netlist with the banned cells swapped as in the
database (``build/avs_fmc_eco/1_synth.v``), since the ECO leaves the logic
as it is and the updated Liberty has no model of a banned cell. Its
``[frozen]`` table starts from the frozen block's final database and keeps
the logic, ports, pin shapes, pin order, outline and clock tree. Placement
and the netlist are not kept, because swapped, resized and new cells move.
A trial layout is judged with ``-D results=FOLDER -D frozen=FOLDER``.
