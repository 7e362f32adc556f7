Physical flow
=============

The block is built by the team's own stages under make, each a short
OpenROAD Tcl script or a Python script on OpenDB, and each stage saves a
database in ``build/avs_fmc/``. The kit's LEF and Liberty are read from
``$PDK_ROOT/ihp-sg13g2/libs.ref`` and the platform's layer RC from
``$FLOW_HOME/platforms/ihp-sg13g2``. Nothing of either is copied into the
repository. The thread count is pinned (``NUM_THREADS``, 8 unless make is
told otherwise), so that a run repeats exactly. The hand-off views' sessions,
which ``make signoff`` runs three at a time, take ``VIEWS_THREADS`` (4)
each; the views do not change with it, since ``flow/model_boundary.py``
puts the timing groups of each pin of a timing model in one order.

Stages
------

.. list-table::
   :header-rows: 1

   * - target
     - script
     - database
     - what it does
   * - ``synth``
     - ``flow/synth.tcl``
     - ``1_synth.v``
     - Yosys with ``read_slang`` of the files in ``design.json``, flat, mapped
       at the slow corner
   * - ``floorplan``
     - ``flow/floorplan.tcl``, ``flow/scan.py``, ``flow/floorplan.py``
     - ``2_floorplan.odb``
     - netlist read and checked against the SDC, ABC's buffers removed, scan
       swap, the frozen outline, tracks, macros, keep-outs and pins
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``3_pdn.odb``
     - power grid, every supply pin checked, routing blockages over the
       SRAMs
   * - ``place``
     - ``flow/place.tcl``, ``flow/scan.py``
     - ``4_place.odb``
     - global placement, cells behind a macro moved to its pin edge, scan
       stitching, buffers in front of macros on shared nets, electrical
       repair, detailed placement, timing at the slow corner
   * - ``cts_trial``
     - ``flow/cts_trial.tcl``
     - ``5_cts_trial.odb``
     - clock-tree trial with the SRAM branch, offset and hold figures
   * - ``cts``
     - ``flow/cts.tcl``, ``flow/cts_branches.tcl``, ``flow/scan.py``,
       ``flow/cts_repair.tcl``
     - ``5_cts.odb``
     - register tree, SRAM and ungated branches, branch balancing, SRAM
       clock lead, scan chains restitched by clock leaf, setup and hold
       repair at both corners, detailed placement
   * - ``groute``
     - ``flow/groute.tcl``
     - ``6_groute.odb``
     - pin access, global routing on Metal2 to TopMetal1, timing on
       global-route parasitics
   * - ``route``
     - ``flow/route.tcl``
     - ``6_route.odb``
     - fill, detailed routing, antenna rounds
   * - ``repair``
     - ``flow/repair_routed.tcl``
     - ``6_repair.odb``
     - electrical, setup and hold repair on extracted parasitics, with
       incremental routing of the changed nets only, antenna rounds
   * - ``final``
     - ``flow/final.tcl``
     - ``6_final.odb``
     - routing blockages removed, final database, DEF and netlist, timing
       on the flow's nominal extraction
   * - ``gds``
     - ``flow/gds.py``
     - ``6_final.gds``
     - KLayout stream of the DEF with the kit's cell and SRAM layouts
   * - ``views``
     - ``flow/views.tcl``, ``flow/model_boundary.tcl``,
       ``flow/model_boundary.py``
     - ``views/``, ``models/``
     - hand-off views (see the integration notes); ``models/`` keeps the
       model writer's own output and the boundary figures, which are not
       delivered
   * - ``floorcheck``
     - ``flow/check_floorplan.py``
     - (reads 2 and 4)
     - the placed design held to the floorplan and scan plan
   * - ``early``
     - ``signoff run --early``
     - (reads 4)
     - the SDC held to the specification's limits

A stage depends on a hash of its scripts, the SDC and its settings
(``build/avs_fmc/stamps/``), not on file dates, so a fresh checkout over an
old build folder reruns only the stages whose inputs changed.

A stage fails, and make stops, on an SDC object query that matches nothing,
on an unconstrained endpoint or unclocked register (``check_timing`` after
the SDC is read, at the floorplan and again after stitching), on an
overlapping or misplaced macro, on a supply pin that is not on the grid, and
on an SRAM clock lead outside its range after the clock branches are built.
Every stage appends its run time to ``reports/runtime.txt``.

Settings by stage
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setting
     - value
     - reason
   * - synth
     - ABC script
     - ``strash; dch; map -B 0.9; topo; stime -c; upsize -c; dnsize -c``
     - maps for delay. ABC's own buffering is left out, since it would be
       removed at the floorplan anyway
   * - synth
     - cells not used
     - ``buf_1``, ``dlygate4sd*``, ``lgcp_1``, ``slgcp_1``, ``sighold``,
       ``dfrbp_2``
     - drive-1 buffers and delay cells are only for hold repair later, and
       clock gates come from the RTL alone
   * - synth
     - ``SYNTH_PARAMETERS``
     - empty (``LANES=6``, say)
     - top parameters, so that a trial of the lane count needs no RTL edit
   * - synth
     - register names
     - ``rename -wire`` on every flop
     - equivalence and the scan scripts find registers by their RTL names
   * - floorplan
     - ``CORE_WIDTH``, ``CORE_HEIGHT``
     - 2263.20 um, 1512.00 um
     - the core of the outline frozen at RTL freeze, in whole sites and rows
   * - floorplan
     - ``CORE_MARGIN``
     - 10 um, rounded up to three rows
     - room for the pins around the core
   * - floorplan
     - ``CORE_UTILISATION``
     - 0.56
     - the specification's starting utilisation. The floorplan does not use
       it, and ``floorcheck`` holds the floorplan to it
   * - floorplan
     - ``MACRO_HALO``
     - 20 um
     - keep-out around every macro, made by cutting the rows
   * - floorplan
     - tracks
     - 0.48 um in x and 0.42 um in y on Metal1 to Metal5
     - the platform's own tracks miss the cells' grid
   * - place
     - ``PLACE_DENSITY``
     - 0.64
     - about 0.1 above the density that the cells need after repair
   * - place, cts
     - ``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``
     - Metal2, TopMetal1
     - TopMetal2 belongs to the chip
   * - cts
     - ``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``, ``CTS_BUF_DISTANCE``
     - 8, 60 um, 100 um
     - IHP's fanout limit of 8 binds the leaves and the root
   * - cts
     - ``SRAM_LEAD_SLOW``, ``SRAM_LEAD_TOLERANCE``
     - 1.75 ns, 0.15 ns
     - lead of the SRAM clock over the registers' mean arrival at slow, as
       the specification's *SRAM clock lead* section sets it
   * - cts
     - ``SCAN_LEAF_REACH``
     - 60 um
     - flops further than this from the rest of their clock leaf join the
       chain of their neighbours in the restitch
   * - cts
     - ``CTS_HOLD_MARGIN``
     - 0.05 ns
     - on top of the SDC's 50 ps of hold uncertainty
   * - cts
     - ``CTS_SETUP_MARGIN``
     - 0.15 ns
     - global-route parasitics read worse than the placement estimate
   * - groute
     - layer adjustment
     - 0.72 on Metal2, 0.6 on Metal3, 0.15 on Metal4 to TopMetal1
     - Metal2 and Metal3 carry the pin access. In the first route the
       global router filled 57% and 52% of the capacity it was given there
       but under 17% on Metal4 and Metal5, so more of the lower two is held
       back and long wires move up
   * - route
     - ``ROUTE_ITERATIONS``, ``ROUTE_ANTENNA_ROUNDS``
     - 64, 4
     - the detailed router's own limit of optimisation rounds, then antenna
       rounds while any antenna violation is left
   * - repair
     - ``REPAIR_ROUTE_ITERATIONS``
     - 64
     - the same limit for the incremental route after the repair
   * - repair, ECO repair
     - ``ANTENNA_PIN_MARGIN``
     - 0.05
     - a diode at each gate pin within this share of the antenna limit
       once the pin's own metal is counted, which OpenROAD's check leaves
       out; the stricter antenna deck found six nets over the limit without
       it

Placement judges timing with both the slow and the fast Liberty loaded, setup
at slow and hold at fast, with the SDC's 5% derates and uncertainty.

Constraints
-----------

There is one SDC for each mode. ``constraints/func.sdc`` is read by the flow,
``constraints/shift.sdc`` by sign-off and by the shift-mode timing views.
Both are ordered by clock and then by interface. Port budgets count from the
mean clock arrival at the registers, through ``at_mean_arrival`` of the
sign-off tool's ``sdc.tcl``, so after the clock tree the flow sets
``::clock_tree_built`` to 1 and reads the SDC again.

The flow's stages release the case analysis on ``scan_en`` after reading
``func.sdc`` (``read_constraints`` in ``flow/common.tcl``) and give it a setup
bound of one ``clk`` cycle and no hold check. Repair then buffers its 10,322
loads, which it skips on a constant net, and hold repair sees the scan paths
into ``SCD``, which only the shift mode times otherwise.

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - period
     - uncertainty (setup, hold)
     - case analysis
   * - ``func``
     - ``clk``
     - 8.47 ns
     - 0.2541 ns, 0.05 ns
     - ``scan_en`` 0, ``scan_mode`` 0
   * - ``func``
     - ``hclk``
     - 10.0 ns
     - 0.30 ns, 0.05 ns
     -
   * - ``shift``
     - ``clk``, ``hclk``
     - 40.0 ns
     - 1.2 ns, 0.05 ns
     - ``scan_en`` 1, ``scan_mode`` 1, ``rst_n`` 1, ``hresetn`` 1

.. list-table:: Port budgets (input and output, -min 0)
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
   * - ``cmd_*``, ``pred_*``
     - ``clk``
     - 3.4 ns
     - 3.4 ns
   * - ``m_axi_*``
     - ``clk``
     - 4.6 ns
     - 4.6 ns
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 5.0 ns
     - 5.0 ns (``ahb_*``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 3.4 ns
     - 10.0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 5.0 ns
     - 10.0 ns

Every input is driven by ``sg13g2_buf_4`` and every output has 10 fF. The
functional ports keep their budgets in ``shift`` because their registers
still toggle there, and every output needs a check in every mode. The scan
ports carry no data in ``func``, where ``scan_en`` is 0, and have budgets
there only so that no endpoint is unconstrained.

The exceptions are few, and each has its reason in the SDC.

- ``rst_n`` is asserted asynchronously and released through the core reset
  synchroniser. It gets an input delay of 0 on ``clk`` only as a launch, a
  ``set_max_delay -ignore_clock_latency`` of 4.0 ns and a
  ``set_false_path -hold``.
- ``clk`` and ``hclk`` are asynchronous. Each direction has a
  ``set_max_delay -ignore_clock_latency`` of 8.0 ns, which is under both
  periods, so every bit of a Gray pointer lands within one receiving cycle,
  and a ``set_false_path -hold``. ``shift`` keeps the same bounds, because
  the timer still times the D pins there. There are no clock groups and no
  false paths beyond these.
- ``hresetn`` is released synchronously by the AHB system and is timed as an
  AHB input.
- 5% derates, early and late, on cells and nets.

Floorplan
---------

The floorplan follows the data flow of a cache hit. Each data way delivers 64
bits that are registered beside the macro (E2), selected near the shifter
(E3) and aligned at the filter input (E4), so the four data macros sit flush
in the corners with their pin edges toward the centre, and their buses cross
open rows to the middle. No channel runs between two macros.

.. list-table::
   :header-rows: 1

   * - macro
     - found by
     - place
     - orientation
   * - data way 0 and 1 (512x64)
     - master, way index from the instance path
     - north-west and north-east corners, flush
     - R0, pins face south
   * - data way 2 and 3 (512x64)
     - master, way index from the instance path
     - south-west and south-east corners, flush
     - MX, pins face north
   * - tag 0 (256x48)
     - master, tag index
     - west edge, lower edge on the row at the core's middle
     - MX, pins face north
   * - tag 1 (256x48)
     - master, tag index
     - west edge, back to back under tag 0
     - R0, pins face south
   * - list table (64x64)
     - master, the 64x64 outside ``fmc_avg``
     - west edge, 110 um above data way 2
     - MX, pins face north toward the vector unit
   * - averager store (64x64)
     - master, path of ``fmc_avg``
     - east edge, flush, 140 um above data way 3
     - R270, upright, pins face west

The list table stands above the read registers of way 2 and under the tags,
so the command input and vector unit sit in the 140 um between its pins and
tag 1. The averager store is turned upright against the east edge, on the
first row 140 um above data way 3, so that the logic between the two has
room. Its pin edge faces west into the averager, and ``pred_*`` stand on the
east edge above it. The specification's Floorplan section gives the reasons
for this place.

The outline was frozen at RTL freeze and is derived in the specification's
Floorplan section. The floorplan stage takes the core as fixed figures,
``CORE_WIDTH`` of 2263.20 um and ``CORE_HEIGHT`` of 1512.00 um, and stops
unless they are whole numbers of 0.48 um sites and 3.78 um rows. The margin
of 10 um is rounded up to three rows (11.34 um), and the die is the core
plus that margin on each side, 2285.88 x 1534.68 um. The core must start on
the site grid, so its lower left corner is placed at (11.52, 11.34) um, and
the margin on the east side is 11.16 um. The stage prints the cell and macro
areas and the starting utilisation of each run (``floorplan: core`` in
``2_3_floorplan.log``), which ``floorcheck`` holds to ``CORE_UTILISATION``.

Keep-outs
~~~~~~~~~

Rows are cut under every macro and 20 um around it, so no cell is placed in
that ring. A gap between two macros, or between a macro and the core edge,
that is narrower than 80 um gets a hard placement blockage, since the placer
would fill it with logic that no route can reach. In this floorplan only
slivers under a row height remain to be blocked, because every macro is
flush with an edge or with another macro.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - pitch
     - where
   * - ``cmd_*``, ``clk``, ``rst_n``
     - west
     - Metal3
     - 1.68 um
     - between the list table and tag 1, ``clk`` and ``rst_n`` in the middle
   * - ``pred_*``
     - east
     - Metal3
     - 1.68 um
     - centred between the averager store's keep-out and data way 1
   * - ``m_axi_*``
     - north
     - Metal4
     - 1.92 um
     - centred in the gap between data ways 0 and 1
   * - ``ahb_*``, ``hclk``, ``hresetn``, ``scan_*``
     - south
     - Metal4
     - 1.92 um
     - centred in the gap between data ways 2 and 3

A pin may face a keep-out, since its wire runs across it, but never a macro.
Every pin lies below TopMetal2.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - Metal1
     - rails along the rows
     - 0.44 um
     - 3.78 um
   * - Metal5
     - horizontal straps over the cells
     - 2.2 um
     - 37.8 um
   * - Metal5
     - horizontal straps across each SRAM in R0 or MX, over its Metal4
       supply pins
     - 2.2 um
     - 15.12 um
   * - TopMetal1
     - vertical straps and the block's supply pins
     - 5.0 um
     - 75.6 um

Metal5 runs parallel to the rails, so the rails reach TopMetal1 through via
stacks at every TopMetal1 strap, and the Metal5 straps tie the TopMetal1
straps together. The chip's TopMetal2 straps land on the TopMetal1 pins, and
nothing of the block is on TopMetal2.

The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins run on Metal4 away from
the pin edge, and ``VDDARRAY!`` joins ``VDD``. There are two macro grids,
chosen by orientation. On the seven macros in R0 or MX the pins run north to
south, and the Metal5 straps above cross them. The SRAM pitch puts at least
two strap pairs over the 64-row list table. On the upright averager store
(R270) the pins run east to west, parallel to Metal5, so its grid adds no
strap and only connects Metal4 to the cell grid's TopMetal1 straps. Flush
with the east edge of the core, the store lies under one ``VSS`` strap,
which crosses its full-length ``VSS!`` pins, and one ``VDD`` strap, which
crosses its ``VDDARRAY!`` pins and four full-length ``VDD!`` pins. The
stage fails unless every supply pin has its net and ``check_power_grid``
passes on ``VDD`` and ``VSS``.

After the grid, the stage puts routing obstructions on Metal1 to Metal4 over
every SRAM except a 2 um strip along its pin edge. The macros' own
obstructions leave gaps between their Metal4 supply pins, and the detailed
router ran wires into those gaps. Both routers see the obstructions, and
``make final`` removes them before the DEF and the netlist are written.

Placement
---------

The placer sees a macro pin as a point, and the specification's Floorplan
section explains what that costs. ``flow/place.tcl`` deals with it in both of
its steps. The pin edge of a macro follows from its orientation (south for
R0, north for MX, west for R270).

Right after global placement, every cell on a net that reaches one macro
alone is checked against that macro. A cell whose centre lies within the
macro's span and on the far side of its pin edge is moved to 22 um in front
of the pin edge (the 20 um keep-out and 2 um), level with where it was.
Detailed placement legalises it later.

In the detail step, after scan stitching and before ``repair_design``, every
net that reaches the input pins of two or more macros gets one
``sg13g2_buf_2`` for each macro. The buffer stands 23 um in front of the pin
edge, level with the mean of that macro's pins on the net, and drives only
those pins. Nets from tie cells are left alone. The stage prints both counts
(``place:`` in ``4_1_global.log`` and ``4_3_detail.log``).

Scan
----

Every flop is swapped for its scan twin before the floorplan, because the
starting utilisation counts scan flops and ``scan_replace`` crashes once the
grid is built. ``flow/scan.py`` does it on OpenDB: ``sg13g2_dfrbp_1``
becomes ``sg13g2_sdfrbp_1``, ``sg13g2_dfrbpq_1`` becomes
``sg13g2_sdfrbpq_1`` (and the drive-2 cells alike). The new cell keeps the
name and the ``D``, ``CLK``, ``RESET_B``, ``Q`` and ``Q_N`` nets, its
``SCE`` goes to ``scan_en``, and its ``SCD`` stays open until stitching.

After global placement the same script stitches the chains by location. Each
flop's clock is traced back through clock gates and buffers to ``clk`` or
``hclk``. The ``clk`` flops are cut into seven vertical strips of equal count
and the ``hclk`` flops form one, and each chain climbs the west half of its
strip and comes down the east half, so that it starts and ends near the scan
pins on the south edge. Chain ``i`` starts at ``scan_in[i]`` and ends at
``scan_out[i]``, whose tie cell from the RTL is removed. No chain ends on a
synchroniser stage (the ``sync_q`` registers of ``fmc_sync`` and
``fmc_reset_sync``), since the crossing check would then see a second load
on it.

Once the clock tree is built, the script's ``leaf`` step stitches the chains
again in the order of the clock leaves (``5_3_cts_scan.odb``). A hop between
two flops on different leaf nets carries their clock skew, and hold repair
then has to pad it, so we want neighbours on a chain to share a leaf. The
step first traces every chain from its ports and fails if a scan flop is on
two chains, on no chain or on a chain of the other clock. It removes the old
stitching with any buffer or hold cell that served it alone. The flops of
each leaf net then form clusters, in which every flop lies within
``SCAN_LEAF_REACH`` (60 um by default) of another flop of the cluster. A
leaf net can spread over several hundred um, and keeping whole leaves
together would double the scan wire. By their centroids the clusters are cut
into seven strips of equal flop count on ``clk`` and one on ``hclk``, and
each strip is walked up its west half and down its east half as before.
Inside a cluster the flops are ordered to enter near the previous flop and
leave near the next cluster. The walk is then cut into chains of the same
lengths as before, on the same ports, and again no chain ends on a
synchroniser stage.

The step traces each new chain back from its ports, and
``5_3_cts_scan.log`` gives the hops across leaves and across clock branches,
the longest hop and the scan wire, before and after, for each chain and in
total. Its ``scan chain`` lines are the stitching report that the scan flush
compares with (see *Scan flush*).

Clock plan
----------

The register tree is built by the tree builder with clusters of at most 8
sinks within 60 um and a buffer every 100 um from the root, because IHP's
fanout limit of 8 binds the tree too. The SRAMs' clock pins are taken off the
clock net before the tree, so that the tree builder does not balance them
against the flops, and they hang on a branch of their own after it: one
``sg13g2_buf_16`` at the ``clk`` pin, followed by a small tree that the tree
builder balances over the eight macros alone. The tree builder accepts one
run in a session, so the register tree and the branches are built in
separate sessions.

The branch is shallower than the register tree, so the macros are clocked
early. The specification's *SRAM clock lead* section sets how early, from
the worst slack of the macros' read and input paths at both corners, and
the flow builds the branch to that lead, 1.75 ns at slow within 0.15 ns
(``SRAM_LEAD_SLOW``, ``SRAM_LEAD_TOLERANCE``). The lead is the registers'
mean arrival less the mean arrival at the eight ``A_CLK`` pins.

``flow/sram_window.tcl`` measures the window for the lead on a routed
database (``WINDOW_ODB``) with one SPEF for each corner (``WINDOW_SPEF_SLOW``,
``WINDOW_SPEF_FAST``). For each corner it prints the worst setup and hold
slack of the read paths (from the ``A_CLK`` pins) and of the input paths
(into the macros' other input pins), how far the lead may fall and rise
before one of them fails, and the window that leaves around the measured
lead (``WINDOW_LEAD_SLOW``, ``WINDOW_LEAD_FAST``). ``make sram-window`` runs
it on the final database with the views' parasitics and the lead from
``make targets`` and writes ``reports/sram_window.txt``; it fails if any of
the slacks is negative or a file is missing. ``make sram-window-eco`` does
the same for the ECO block on the updated kit, and ``make
sram-window-fault`` shows it failing on the database of ``make
targets-fault``, whose macros have lost their lead.

The clock-tree trial (``make cts_trial``) builds the register tree
(``5_1_cts_registers.odb``) and a branch straight from the root, and
measures at both corners the offset that each macro gets (mean register
latency less the macro's latency) and the hold-cell area that the remaining
hold needs after ``repair_timing -hold``. It writes them to
``reports/5_cts_trial.txt``.

Clock tree and global routing
-----------------------------

``make cts`` runs four steps, each in a session of its own.

.. list-table::
   :header-rows: 1

   * - step (log)
     - script
     - database
     - what it does
   * - ``5_1_cts_tree``
     - ``flow/cts.tcl``
     - ``5_1_cts_tree.odb``
     - SRAM and ungated clock pins parked, register tree
   * - ``5_2_cts_branches``
     - ``flow/cts_branches.tcl``
     - ``5_2_cts_branches.odb``
     - SRAM and ungated branches, fanout split, branch balancing, SRAM
       clock lead
   * - ``5_3_cts_scan``
     - ``flow/scan.py``, step ``leaf``
     - ``5_3_cts_scan.odb``
     - scan chains restitched in clock-leaf order (see Scan)
   * - ``5_4_cts_repair``
     - ``flow/cts_repair.tcl``
     - ``5_cts.odb``
     - setup and hold repair, detailed placement

``flow/cts.tcl`` parks the SRAM clock pins on ``clk_sram`` and the clock
pins of the 1,843 ungated ``clk`` registers on ``clk_free``, and builds the
register tree over the 154 clock gates. ``flow/cts_branches.tcl`` drives
each parked net from its own ``sg13g2_buf_16`` at the ``clk`` pin and builds
both branches in one run of the tree builder.

The ungated registers have a branch of their own because, hung on the main
tree, they sat one gate and one subtree earlier than the gated ones (0.98 ns
of skew at slow), and nothing inside the main tree can delay them alone.

The tree builder leaves some small branches behind the column clock gates as
one buffer that drives 16 registers, while the Liberty allows a fanout of 8.
So every clock net with more than ``CTS_CLUSTER_SIZE`` (8) loads is split
next. Its loads are sorted by x and cut into groups of at most 8, and each
group gets an ``sg13g2_buf_4`` at its centre. The split comes before
balancing, so balancing sees the extra level.

Then every branch (each gate's output and ``clk_free``) is measured on
placement parasitics, and one whose mean arrival at slow lies more than
60 ps before the gated registers' mean gets a buffer at its head, one per
round, until none is early. The record *Clock branches balanced* has the
figures.

Last, the SRAM branch is brought to its lead. While the lead at slow is more
than 1.90 ns (``SRAM_LEAD_SLOW`` plus ``SRAM_LEAD_TOLERANCE``), one more
``sg13g2_buf_4`` goes in at the head of ``clk_sram``. The step stops with an
error if the lead then lies outside 1.60 to 1.90 ns, and so also when the
tree's own lead is already below 1.60 ns, since buffers can only make the
branch later. make prints the step's last balancing and lead lines.

``flow/cts_repair.tcl`` sets ``::clock_tree_built`` and reads the SDC again,
so that the port budgets count from the mean register arrival, and repairs
in this order:

#. setup with both corners loaded and ``CTS_SETUP_MARGIN``,
#. hold at both corners at once, with ``CTS_HOLD_MARGIN``,
#. setup once more without buffer removal, because the hold cells load the
   drivers of some setup paths and buffer removal would take them out again,
#. detailed placement and mirroring.

``reports/5_cts_summary.txt`` holds setup at slow and hold at both corners
after each step, the hold cells as a share of the cell area after hold
repair, and the register latency, skew and SRAM offset at each corner. The
skew there is the spread of the register arrivals that
``::clock_arrival::measure`` gives, which is the figure the port budgets
use. ``report_clock_skew`` in ``5_cts_clock.rpt`` reads higher, because it
also counts the early SRAM branch.

``make groute`` runs pin access and routes the clock-tree database globally
on Metal2 to TopMetal1 with the layer adjustments above, and prints the
tool's final congestion table, one row a layer. The adjustments were set
from the usage of the first route (see Settings by stage). The stage keeps a
result with overflow (``-allow_congestion``), so that the congestion can be
looked at, but detailed routing must never start from such a database.
Nothing is repaired on global-route parasitics: ``repair_design`` there had
made no progress after ten minutes, and ``check_antennas`` had not finished
after thirteen. Timing is reported on global-route parasitics, and the route
guides are written beside the database (``6_groute.guide``).

Routing and the final database
------------------------------

``make route`` places the fill (``sg13g2_fill_2`` and ``sg13g2_fill_1``, no
decap) before detailed routing, so that the router sees the final rows, and
then routes on Metal2 to TopMetal1 with up to ``ROUTE_ITERATIONS`` (64)
optimisation rounds. While ``check_antennas`` finds violations, up to
``ROUTE_ANTENNA_ROUNDS`` (4) antenna rounds follow, each taking the fill
out, placing ``sg13g2_antennanp`` diodes, putting the fill back and routing
again. No detailed placement runs in these rounds, because moved cells leave
their wires and the router then starts again from scratch.
``reports/6_route_summary.txt`` gives the router's violations, the antennas
left and the number of antenna rounds run.

``make repair`` extracts the routed block (the platform's rules, or the
sign-off run's slow and fast SPEF when ``REPAIR_SPEF_DIR`` names them) and
stops there when setup and hold are met at both corners and no slew,
capacitance or fanout violation is left. Otherwise it runs
``repair_design``, repairs setup and then hold, legalises with every
unchanged cell locked, destroys the wires of every net with a new or resized
cell on it, and routes those again incrementally with up to
``REPAIR_ROUTE_ITERATIONS`` (64) rounds. Rerouted nets can break the antenna
rule again, so the same antenna rounds as in ``make route`` follow.
Then ``flow/antenna_margin.tcl`` adds, for every gate pin that OpenROAD
leaves unprotected on a layer, the pin's own metal up to that layer (a
macro's ``ANTENNAPARTIALMETALAREA``, a cell's Metal1 pin, both from the
kit's LEF) to OpenROAD's cumulative ratio there, and puts an
``sg13g2_antennanp`` beside each pin whose sum is within
``ANTENNA_PIN_MARGIN`` of the limit: in front of a macro's pin edge, or at
the cell. The diodes are legalised with every other cell locked, their nets
are routed again, and the antenna rounds follow, until no pin is within the
margin (record *Diodes for the metal of a gate's own pin*).
``reports/6_repair_summary.txt`` gives the slack before and after the
repair, the electrical violations before it, the cells changed and nets
routed again, each reading and round of margin diodes, and the router's
violations and antennas left at the end.

``make final`` removes the routing blockages over the SRAMs and writes
``6_final.odb``, the DEF and the netlist before extraction, since extraction
drops the router's patches, and then reports timing on the nominal
extraction. ``make gds`` streams the DEF in KLayout with the kit's layer map
and every LEF by absolute path, replaces each cell by its layout from the
kit's cell and SRAM GDS, and fails on a placed cell without layout or an
orphan cell.

Sign-off and the project's own checks
-------------------------------------

``make signoff`` (``flow/signoff.sh``) builds everything to GDS and the
hand-off views, runs ``signoff run signoff/avs_fmc.toml`` in full, and then
the project's own checks, each of which was seen to fail once on a broken
copy:

.. list-table::
   :header-rows: 1

   * - target
     - checks
     - seen to fail with
   * - ``scanflush``
     - every chain of the final netlist shifts a pattern longer than itself
       and gives it back after exactly its length (``tb/scan/``)
     - ``scanflush-fault``: one flop of chain 3 skipped
   * - ``xcheck``
     - no control output is unknown after reset, four-state, in Icarus
     - ``xcheck-fault``: ``pred_valid`` without its reset
   * - ``targets``
     - starting utilisation, outline and die area, logic cells against the
       planned count, hold cells under 8% of cell area, pin sides and
       layers, and the SRAM clock lead at slow and fast on the final
       database with its parasitics, each corner in a session of its own
       with OpenSTA's arrivals (``flow/check_targets.py``,
       ``flow/clock_lead.tcl``)
     - ``targets-fault``: ``pred_valid`` moved to the west edge and the
       SRAM clock pins moved onto the leaf net of a register

Floorplan check
---------------

``make floorcheck`` reads the floorplan and the placed database and fails
unless

- utilisation at the floorplan is 56% within 1 point,
- every macro is fixed, inside the core, on the manufacturing grid, apart
  from the others, in its planned place and orientation (the averager store
  in R270 at the east edge between data ways 3 and 1), and no cell lies in
  its keep-out,
- every pin is on its planned edge (``m_axi_*`` within the north gap) on a
  layer at or below TopMetal1,
- ``MAX_ROUTING_LAYER`` is at or below TopMetal1,
- every flop is a scan flop, and, once stitched, there are exactly 8 chains,
  0 to 6 on ``clk`` and 7 on ``hclk``, that hold every scan flop and end on
  no synchroniser stage.

``make floorcheck-fault`` moves data way 0 by 40 um south in a copy of the
placed database under ``build/flow/fault/`` and passes only if the check
fails on it with the macro named. We ran it once, and the check failed as
expected on the moved macro and on the cells that then lay in its keep-out.

What was run
------------

Each stage check was seen to fail once on a bad input built by hand under
``build/flow/``: an SDC with a misspelt port name and one without the
``pred_*`` output delays stopped the floorplan, a grid without the SRAM
straps stopped the power grid stage (``check_power_grid`` on ``VSS``), and a
placed database with tag 1 moved onto tag 0 stopped the placement stage.

The stages first ran end to end on a trial netlist with the block's ports,
its eight macros and about 34,000 cells, before the RTL was complete. On the
RTL at ``LANES`` 6 they have run through detailed routing, the repair on the
routed database, the final database and the GDS, and ``signoff`` has judged
the result. The records *Clock branches balanced* and *Routing of the
balanced tree* in ``runs/`` hold the figures and what is still open. That
pass had the outline derived from the netlist and the averager store lying
across the east half. It held the detailed router to six rounds and ran no
antenna round, so router and antenna violations remain in it.

The flow as described here (the frozen outline, the upright store, the
blockages from the power-grid stage, the placement moves and the clock tree
in four steps) has run in one trial through global routing:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - trial
   * - place
     - cells moved from behind a macro to its pin edge
     - 170
   * - place
     - buffers in front of macros on shared nets
     - 16
   * - cts
     - scan hops across clock leaves, before and after the restitch
     - 8,095 and 3,127
   * - cts
     - setup WNS at slow after repair
     - +0.120 ns
   * - cts
     - hold WNS after repair, slow and fast
     - +0.186 ns and +0.042 ns
   * - cts
     - hold cells
     - 1.40% of cell area
   * - groute
     - overflow
     - 0
   * - groute
     - usage of Metal2, Metal3, Metal4 and Metal5
     - 63%, 58%, 25%, 18%

That trial was then routed, repaired on the routed database and signed off
(runs fp1-r3, rel-1 and rel-2 in ``runs/README.rst``): the detailed router
ended at 0 violations within its own limit of rounds, two antenna rounds
left 0 antenna nets, and one ``make signoff`` from a clean clone has built
the same databases twice. The figures are in the README's table of targets
and in the records *Repair of the routed upright-store block*, *One make
signoff from a clean checkout (rel-1)* and *One make signoff after release
1.0 (rel-2)*.

The kit's full decks
--------------------

Sign-off leaves out the kit's extra DRC rules at this size and does not run
the kit's antenna deck, which judges the drawn layout rather than the
database. ``flow/decks.mk`` runs them on a block's GDS, outside ``make
signoff`` and CI since they take long: about 20 minutes for each antenna
deck and over 3 hours for the DRC, most of it the extra rules on one core
(``DECKS_LEVEL=eco`` for the ECO block):

- ``make drc-full``: the kit's DRC runner with every table and the extra
  rules, without the density rules (a chip's, after its fill) and the
  recommended ones. Markers inside the kit's SRAM macros are counted apart
  and do not fail it; any other marker does.
- ``make antenna-kit``: the kit's antenna deck as it is.
- ``make antenna-strict``: the same deck with a diffusion counted as
  protection only from the layer on which it joins the gate's net. The
  kit's deck counts it on every layer once any layer joins it, so a gate
  whose driver is joined only on Metal5 passes there even if its Metal3 and
  Metal4 exceed the ratio, though they are made first.

``flow/deck_report.py`` counts the markers; for the antenna decks it groups
them by net and prints each net's largest cumulative ratio.
``flow/antenna_nets.tcl`` prints OpenROAD's own figures of named nets, layer
by layer, for comparison. ``make decks-fault`` shows all three failing on a
small layout of our own (``flow/deck_fault_gds.py``: a Metal2 wire under the
minimum width and a gate under a 100 um2 Metal2 plate). The results on the
released databases are in the record *The kit's full decks on rel-2*.
