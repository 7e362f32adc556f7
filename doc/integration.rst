Korat-MC integration notes
==========================

Korat-MC (``avs_fmc``) is a hard block of the decoder chip, 2285.88 x
1534.68 um with the long side east to west. It takes macroblock commands
from the entropy decoder on its west edge, sends predictions to
reconstruction on its east edge, reads the frame store through the memory
fabric on its north edge and is programmed over AHB-Lite on its south edge.
It is delivered twice: as the frozen block on the installed kit, and as the
ECO block that takes the late kit update. Both have the same cell name,
outline, pins and supply pins. This page lists what the chip has to provide
and what it gets. The behaviour at the ports is specified in *Korat-MC
interface*, and the reasons for the figures below are in *Korat-MC
specification*.

Pins and layers
---------------

The block uses Metal1 to TopMetal1, and its signal pins sit on the die edge
on Metal3 and Metal4. TopMetal2 belongs to the chip, and it is the only layer
on which the chip may route over the block. Each group of pins is centred in
the free length of its edge, so that no pin faces a macro. Positions are the
pin centres, measured from the die's south-west corner. The floorplan is
frozen and the ECO keeps pins and pin order, so they hold for both blocks.
The LEF abstract is the reference for the pin shapes. The pins stand on the
block's own routing tracks, which run every 0.48 um in x and every 0.42 um
in y from the die's south-west corner on Metal1 to Metal5: the north and
south pins' centres are multiples of 0.48 um in x, the east and west pins'
multiples of 0.42 um in y. A chip that places the block at a multiple of
3.36 um in both directions, with tracks of the same pitch from its own
origin, has every pin on a track.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - pitch
     - place
   * - west
     - ``cmd_*``, ``clk``, ``rst_n``
     - 68
     - Metal3
     - 1.68 um
     - between the list table and tag 1, y = 457.0 to 569.5 um, with
       ``rst_n`` and ``clk`` in the middle of the group
   * - east
     - ``pred_*``
     - 69
     - Metal3
     - 1.68 um
     - between the upright averager store and data way 1,
       y = 1181.5 to 1295.7 um
   * - north
     - ``m_axi_*``
     - 129
     - Metal4
     - 1.92 um
     - in the gap between data ways 0 and 1, x = 1020.0 to 1265.8 um
   * - south
     - ``ahb_*``, ``hclk``, ``hresetn``, ``scan_*``
     - 114
     - Metal4
     - 1.92 um
     - in the gap between data ways 2 and 3, x = 1034.4 to 1251.4 um, with
       ``hresetn`` and ``hclk`` in the middle of the AHB pins and the scan
       pins east of them
   * - over the block
     - ``VDD``, ``VSS``
     - 30 straps each
     - TopMetal1
     - 75.6 um a net
     - north to south over the whole block (see Power)

The averager store stands upright against the east edge of the core, 140 um
above data way 3, so the east edge has free length only between the store's
keep-out and data way 1. The ``pred_*`` pins stand there, on the upper half
of the east edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - functional
     - scan shift
     - source on the chip
   * - ``clk``
     - 118 MHz (8.47 ns)
     - 25 MHz (40 ns)
     - the chip's core clock. The command, prediction and AXI4 ports are
       synchronous to it, so the entropy decoder, reconstruction and the
       fabric port must run on it too.
   * - ``hclk``
     - 100 MHz (10.0 ns)
     - 25 MHz (40 ns)
     - the AHB fabric clock

The two clocks are asynchronous, and the block crosses between them only in
its register crossing. The chip must treat them as asynchronous at the
block's ports, even where both come from one PLL. Inside the block each
direction of the crossing has a ``set_max_delay -ignore_clock_latency`` of
8.0 ns and no hold check, and the delivered SDC carries these, so a chip run
on the block's netlist keeps them. Neither clock is divided, gated or
generated at the boundary. If the chip derives either clock by division, it
must deliver the divided clock itself at the port, because the timing models
have no generated clocks.

The port budgets of the specification (3.4 ns on ``cmd_*`` and ``pred_*``,
4.6 ns on ``m_axi_*``, 5.0 ns on ``ahb_*``) count from the mean clock
arrival at the block's registers. The models' arcs from ``clk`` and ``hclk``
include the block's register clock tree, so the chip balances its clock to
the clock pin as the model states it. The models give the shortest and
longest clock-tree paths from each pin (``min_clock_tree_path`` and
``max_clock_tree_path``). On the frozen block of run rel-15 they are 0.732
to 2.874 ns at slow and 0.382 to 1.349 ns at fast from ``clk``, and 0.767
to 0.948 ns and 0.330 to 0.437 ns from ``hclk``.

SRAM clock lead
~~~~~~~~~~~~~~~

The eight SRAM macros hang on a clock branch of their own, which starts at a
buffer beside the ``clk`` pin and is shallower than the register tree. The
branch is built to 1.75 ns at slow ahead of the registers' mean arrival and
trimmed on the routed wires: the frozen block's final database of run
rel-15 has 1.594 ns at slow and 0.742 ns at fast. This gives the macros' large input hold times room
without delay cells (*Korat-MC specification*, SRAM clock lead).
``make targets`` holds the final database to 1.55 to 2.05 ns at slow and
0.60 to 1.10 ns at fast, and ``make targets-eco`` holds the ECO block to the
same ranges.

The lead stays inside the block. The macro outputs are registered beside
their macros, and the views' port timing counts from the registers. The
clock-to-output of ``pred_*`` and ``m_axi_*`` in the models, and the budgets
of the delivered SDC, therefore hold the latency of the register tree and not
that of the SRAM branch, so the lead does not appear at the ports. A chip
run on the netlist and SPEF sees the lead only inside the block's paths,
which are closed in the block.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - assertion
     - release
     - asserted alone
   * - ``rst_n``
     - asynchronous, active low
     - any time, since the block synchronises the release to ``clk`` itself
     - resets the core: command input, lists, cache, AXI master, prediction
       output and the committed and staging descriptor sets. ``cmd_ready``,
       ``pred_valid``, ``m_axi_arvalid`` and ``m_axi_rready`` are 0, and the
       AHB slave answers every access at once with ERROR.
   * - ``hresetn``
     - asynchronous, active low
     - synchronous to ``hclk``, as AHB-Lite requires
     - resets the AHB slave and the register crossing. Writes still in the
       FIFO are lost and a read in progress is abandoned. The core keeps
       running, with its descriptor sets, counters and lists.

Either reset also resets both halves of the register crossing. Each side
takes the other side's reset through a synchroniser, stops using the
crossing and then clears its half, and the AHB slave adds wait states until
the crossing has recovered. After ``rst_n`` ends, no picture has started and
no set is committed, and the first command is taken in the first cycle in
which ``cmd_ready`` is 1. A transfer in the first cycle after ``hresetn``
ends is served normally. The port-level rules are in *Korat-MC interface*,
Resets. Three of them bind the chip.

- ``rst_n`` is also the reset of the AXI4 read port. The memory fabric must
  reset its port to the block with ``rst_n`` and drop the reads in flight,
  because after a core reset the block reuses its read IDs from 0 and a late
  beat of an old read could be taken as data for a new one. A beat that
  arrives for no outstanding read is dropped and counted in
  ``STRAY_BEATS``, but that is a safeguard and not a substitute for the
  rule. After the release the block clears its tags for 256 cycles and sends
  no read, so the fabric has 256 ``clk`` cycles to deliver or drop a beat
  that was already on the wire. The cache's message model shows that a beat
  arriving later could be taken for a new read.
- Software that resets the core may access the block again from 2 ``clk``
  and 5 ``hclk`` cycles after the release of ``rst_n`` (about 67 ns at the
  rated clocks). An access before then can get ERROR, and a write that gets
  ERROR is not applied.
- ``hresetn`` is used directly in the ``hclk`` domain and is timed as an AHB
  input. The block must get the same ``hresetn`` as the AHB interconnect,
  with no extra synchroniser stage on the chip, because it serves a transfer
  in the first cycle after the release.

AHB-Lite
--------

The block is an AHB-Lite slave with a 4 KB region (``ahb_haddr[11:0]``).
The chip's address decoder drives ``ahb_hsel``, and ``ahb_hready`` is the
bus's ready from the multiplexor. Only whole-word accesses are accepted, and
any other size gets an ERROR response. ``ahb_hburst`` and ``ahb_hprot`` are
not used and may be tied.

A write is answered in its data phase with no wait state unless the block's
eight-entry write FIFO is full. A read always has wait states, because it is
answered from the ``clk`` domain. ``ahb_irq`` is a level, synchronous to
``hclk``, and goes to the interrupt controller. The register map is in
*Korat-MC interface*, Registers.

AXI4 read master
----------------

The block only reads and has no write-channel ports, so the fabric ties off
the write channels of its port. Each read is one 16-byte burst of two beats,
and up to eight reads are outstanding, each with its own ID. The fabric may
return beats of different IDs in any order and interleaved. The channel
details are in *Korat-MC interface*, AXI4 read master. The sustained
throughput assumes that the fabric answers within about 20 ``clk`` cycles and
can deliver one beat a cycle.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``, and the macros'
``VDDARRAY`` is joined to ``VDD`` inside it. The grid has Metal1 rails along
the rows, Metal5 straps east to west that also cross the macros' Metal4
supply pins, and TopMetal1 straps north to south, which are the block's
supply pins.

.. list-table::
   :header-rows: 1

   * - net
     - TopMetal1 straps
     - centres from the die's west edge
     - extent
   * - ``VSS``
     - 30, 5.0 um wide
     - 30.42 um + k x 75.6 um, k = 0 to 29
     - y = 11.12 to 1523.56 um
   * - ``VDD``
     - 30, 5.0 um wide
     - 68.22 um + k x 75.6 um, k = 0 to 29
     - y = 11.12 to 1523.56 um

The chip must run TopMetal2 straps of both nets east to west across the
whole block and connect them to the block's TopMetal1 straps of the same net
at every crossing. The ECO leaves the grid as it is.

Feed points and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

The chip's TopMetal2 straps are at a 100 um pitch for each net. Their offset
is not known yet, so we assume ``VDD`` at 25 um + k x 100 um and ``VSS`` at
75 um + k x 100 um above the die's south edge. On this die that gives 15
chip straps of each net (``VDD`` from 25 to 1425 um, ``VSS`` from 75 to
1475 um), and each crosses the 30 TopMetal1 straps of its net, so each net
has 450 feed points. ``flow/power_sources.py`` finds the crossings on the
power-grid database, and its output is the ``sources`` list of the
``[power]`` table in both sign-off configurations. If the chip's straps lie
elsewhere, the script must be run again with the chip's offsets
(``openroad -python flow/power_sources.py``, on ``build/avs_fmc/3_pdn.odb``
by default), its lists put into both tables and the ``ir`` check repeated.

The specification's limit is a static drop of 3% of the supply on each rail.
It is the block's own share, counted from those feed points down to the cell
rails and macro pins. Sign-off judges it at the typical corner, at the power
of the functional workload. The sign-off ``ir`` check passed on the last
runs, and the figure is in the README. The drop in the chip's grid from the
pads to the feed points adds to the block's. The chip's grid may
therefore drop its total budget less the block's figure, or less 3% if the
chip takes the block at its limit.

Test
----

All flops are scan flops, and each clock gate takes ``scan_en`` as its
scan enable, so the gated banks shift with the rest. The chains are stitched
after placement and stitched again in the order of the clock leaves once the
clock tree is built, so that neighbours on a chain share a leaf and the
shift paths carry little skew.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 1,414 or 1,415 each, 9,900 in all
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 411

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``scan_mode``
     - test mode. It bypasses the core's reset synchroniser, so the tester
       controls every flop's reset from ``rst_n``.
   * - ``scan_en``
     - shift enable, and the scan enable of the clock gates

The timed modes are ``func`` (``scan_mode`` and ``scan_en`` 0) and ``shift``
(``constraints/shift.sdc``). In ``shift`` both test controls are 1, both
resets are held inactive and both clocks run at 40 ns. The scan ports have a
budget of 10 ns each way there, a quarter of the period on each side of the
boundary, and the functional ports keep their functional budgets. A full load
takes 1,415 shift cycles, or 56.6 us at 25 MHz. Capture (``scan_mode`` 1,
``scan_en`` 0) is not a timed mode of its own.

The BIST pins of the SRAM macros are tied inactive in the block, so the chip
cannot run the macros' own BIST, and the block has no other test access to
the memories.

Kit update and the ECO block
----------------------------

The late kit update bans ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_1`` and ``sg13g2_inv_1``, and raises
the wire capacitance per unit length by 10% on Metal2 to Metal5 and by 6% on
TopMetal1, in the layer RC and in the extraction rules. We take it as an ECO
on the frozen block's final database (*Kit update ECO*). Each banned
instance is swapped in place, the drive-1 buffer and inverter for their
drive-2 cells and each delay gate for an ``sg13g2_buf_2``. Setup and hold are
then repaired on the updated Liberty and parasitics with the unchanged cells
locked, and the changed nets are routed again. The ECO block is built by
``make eco`` into ``build/avs_fmc_eco/``, and its views come from
``make views-eco`` into ``build/avs_fmc_eco/views/``.

.. list-table::
   :header-rows: 1

   * - item
     - ECO block against the frozen block
   * - logic, ports, pins and pin order, outline
     - kept, and judged by the ECO sign-off against the frozen final database
   * - clock tree
     - kept, with the SRAM clock lead in the frozen ranges
   * - power grid, supply pins, feed points
     - kept
   * - scan chains
     - not stitched again, and flushed on the ECO netlist by ``make signoff``
   * - cells
     - no banned instance, and at least 90% of the frozen block's other
       instances keep their master and place. Hold and repair cells are new.
   * - limits
     - the same as the frozen block's, with hold cells under 8% of cell area
   * - timing views
     - characterised on the updated Liberty and extracted with the updated
       rules

For the chip, the ECO block is a drop-in replacement with the same abstract.
Its models and parasitics are those of the updated kit, so they belong with a
chip that is timed on that kit.

Hand-off views
--------------

``make views`` writes the views of the frozen block from its final database
(``build/avs_fmc/6_final.odb``) into ``build/avs_fmc/views/``, and
``make views-eco`` does the same for the ECO block on the updated kit. Both
fail if a view is missing or empty. The file names are the same in both
folders, since the cell is ``avs_fmc`` in both. The GDS is written by
``make gds`` (``build/avs_fmc/6_final.gds``) and ``make eco``
(``build/avs_fmc_eco/6_final.gds``).

.. list-table::
   :header-rows: 1

   * - file
     - content
     - how it is made
     - corner
   * - ``6_final.gds``
     - the layout, with the cells and macros from the kit's GDS
     - the final DEF streamed in KLayout with the kit's layer map
     - none
   * - ``avs_fmc.lef``
     - abstract with the outline, the signal pins on their layers with
       their antenna figures, and the supply pins on the TopMetal1 straps.
       Metal1 to TopMetal1 are obstructed over the whole outline.
     - ``write_abstract_lef -bloat_occupied_layers``, then
       ``flow/abstract_antenna.py``
     - none
   * - ``avs_fmc.v``
     - netlist of the routed block with its scan chains, without supply
       connections and without fill and decap cells
     - ``write_verilog``, leaving out every cell that has no signal pin
     - none
   * - ``avs_fmc_pg.v``
     - the netlist with ``VDD`` and ``VSS`` connections and all cells
     - ``write_verilog -include_pwr_gnd``
     - none
   * - ``avs_fmc_typ.spef``
     - parasitics of the routed signal nets
     - ``extract_parasitics`` with the platform's nominal OpenRCX rules (the
       updated rules for the ECO block)
     - typ
   * - ``avs_fmc_slow.spef``, ``avs_fmc_fast.spef``
     - the typ parasitics with all capacitances scaled by 1.12 (slow) and
       0.88 (fast)
     - the capacitance unit of the typ SPEF rewritten from 1 PF
     - slow, fast
   * - ``avs_fmc_slow.lib``, ``avs_fmc_typ.lib``, ``avs_fmc_fast.lib``
     - timing model of the ``func`` mode for max (setup) analysis: the
       clock-to-output arcs of the longest path, and setup and hold
       constraints that carry the mode's 5% derates
     - ``write_timing_model`` in a session with that one corner loaded, from
       the corner's Liberty and SPEF and ``constraints/func.sdc`` without
       ``set_driving_cell``; then ``flow/model_boundary.tcl``, in a second
       session of the same corner, times each input's constraint with the
       derates, and ``flow/model_boundary.py`` writes them into the model
     - slow, typ, fast
   * - ``avs_fmc_slow_min.lib``, ``avs_fmc_typ_min.lib``,
       ``avs_fmc_fast_min.lib``
     - the same model for min (hold) analysis, library ``avs_fmc_CORNER_min``:
       the same constraints, and each clock-to-output table moved down to
       the shortest path at the mode's 10 fF output load
     - written with the model above by ``flow/model_boundary.py``, from the
       shortest and longest path to each output that
       ``flow/model_boundary.tcl`` timed
     - slow, typ, fast
   * - ``avs_fmc_shift_slow.lib``, ``avs_fmc_shift_typ.lib``,
       ``avs_fmc_shift_fast.lib`` and their ``_min`` views
     - timing models of the ``shift`` mode
     - as for ``func``, from ``constraints/shift.sdc``
     - slow, typ, fast
   * - ``avs_fmc.sdc``
     - constraints of the ``func`` mode
     - ``write_sdc`` after ``constraints/func.sdc`` is read on the database
       with all three corners loaded and ``::clock_tree_built`` set to 1
     - all three
   * - ``avs_fmc_shift.sdc``
     - constraints of the ``shift`` mode
     - as for ``func``, from ``constraints/shift.sdc``
     - all three

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - standard cells
     - SRAM macros
     - parasitics
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - nominal, capacitance x 1.12
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - nominal, capacitance x 0.88

The platform's extraction rules hold the nominal model only, so the slow and
fast SPEF are the nominal extraction with every capacitance, coupling
included, scaled by 1.12 and 0.88. These factors are the mean ratio of
capacitance between the kit's maximum and nominal OpenRCX rule sets, and
between its minimum and nominal ones, over all entries of their tables, and
sign-off uses the same spread. Resistance stays nominal at every corner, so
the slow parasitics understate the resistance of a true worst-case
extraction.

Each timing model is written in a session that holds its one corner. With
several corners loaded, the fast model would take the slow clock-to-output
delays and hide hold misses at the chip level. ``make views`` checks this
on the written models (``flow/check_views.py``): each model's header names its
corner, and every clock-to-output and clock-tree arc is faster at fast than at
typical, and at typical than at slow. On the frozen block's models (run
fp1-r3) the fast arcs are 0.40 to 0.53 of the slow ones at the smallest load
(``pred_valid``: 3.356 ns slow, 2.198 ns typical, 1.559 ns fast);
``make views-check-fault`` shows the check failing on a fast model that
carries the slow arcs. The same check holds each ``_min`` view to its
corner, to the arcs of its view with none of them longer, and to the corner
order. The models leave out the
SDC's input driver, because ``write_timing_model`` counts the driver into
every arc and the chip adds its own. ``scan_en`` and ``scan_mode`` have no
arcs in the models of either mode, since each mode holds them by case
analysis, so the switch of ``scan_en`` between shift and capture is not timed
in the views. The ``shift`` models time ``scan_in`` and ``scan_out``.

``write_abstract_lef`` gives the pins no antenna figures, so the chip's
antenna check would see a wire into the block as connected to nothing.
``flow/abstract_antenna.py`` adds them to every signal pin from the routed
database: the gate area of the cell inputs on the pin's net inside the block
(``ANTENNAGATEAREA``, from the cells' LEF), the diffusion area of its driver
and of any diode on it (``ANTENNADIFFAREA``), and the net's wire area on
each layer (``ANTENNAPARTIALMETALAREA``). On the frozen block the inputs
carry 0.109 to 0.427 um2 of gate, except ``clk`` (5.80 um2) and ``hclk``
(2.90 um2), whose pins feed the roots of the clock trees, and the outputs
0.299 to 2.015 um2 of diffusion. Eleven inputs are connected to nothing inside the block
(``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``, ``ahb_hwdata[31:30]`` and
``m_axi_rlast``) and carry a comment that says so instead. The chip's
antenna check then judges each wire into the block against the gate behind
its pin. ``make views`` fails if a signal input has no gate area or an
output no diffusion area without that comment, and ``make
views-antenna-fault`` shows it failing on a copy whose ``cmd_valid`` has lost
its gate area.

``make views-chip-antenna`` tries the abstract in a chip-level check: a chip
of the block alone, one chip input on the die edge routed into one of the
block's pins by OpenROAD's routers, and ``check_antennas``
(``flow/chip_antenna.tcl``; run chip-antenna-1, record *A chip-level
antenna check with the abstract*). OpenROAD reads the pins' gate and
diffusion areas. On the frozen block of the mended RTL (run rel-15), 700 um
of Metal3 into ``cmd_valid`` (0.109 um2 of gate) violate at a ratio of
1,280.8 and 60 um do not (108.6); on its ECO block (run rel-16), whose
``cmd_valid`` has twice the gate behind it, the ratios are 656.0 and 55.6.
700 um of Metal4 into ``scan_mode``, whose net inside has a diode, pass on
both (343.9). It does not read ``ANTENNAPARTIALMETALAREA``: every ratio it
gives is the chip's wire alone. So a chip that checks with OpenROAD should
count the block's own metal itself. On release 1.1's frozen block that
metal, summed over its layers, reached 303 times the gate area on
``ahb_hwdata[8]``, and seven inputs were over 200 on it alone (none of the
ECO block, where the delay cells became drive-2 buffers with twice the gate
area); that sum was not taken again on the mended RTL's blocks. The kit's
deck passes these nets as laid out, since it counts each layer's metal
only once it is joined to the gate.
We advise a diode beside each of the block's inputs on the chip side,
which makes every such wire safe. ``make views-chip-antenna-fault`` shows
the first case failing on a copy of the abstract whose ``cmd_valid`` has
lost its gate area: the chip's check then sees no violation at all.

``make views-chip-route`` (``VIEWS_RESULTS=build/avs_fmc_eco`` for the ECO
block) puts the abstract into a chip: the block 100.8 um from each edge of
the chip's die, on the block's tracks, a chip port facing each of the 380
signal pins on the pin's layer, and all 380 nets routed by OpenROAD's
global and detailed routers (``flow/chip_route.tcl``; run chip-route-1,
record *A chip with the abstract inside*). On both blocks of release 1.1,
and on both blocks of the mended RTL (the frozen block of run rel-15 and
the ECO block of run rel-16), the router ends with 0 violations, every net
is routed, and no chip pin is off its track. The supply pins and a chip power grid are left out.
``make views-chip-route-fault`` shows the check failing on a copy of the
abstract whose ``cmd_valid`` pin stands on ``cmd_ready``'s place.

The delivered SDC holds plain commands and numbers and sources nothing. Each
port budget is written with ``-reference_pin`` on the clock pin of the
register nearest the mean arrival, one register for ``clk`` and one for
``hclk``. Those pins are inside the block, so the SDC is read with the
block's netlist (``avs_fmc.v``) and not with the timing model alone. Before a
delivered SDC is accepted, a fresh OpenROAD session reads it on the same
database without ``::clock_tree_built``. That read must give no warning or
error, leave no endpoint unconstrained and give the same setup and hold WNS
and TNS at all three corners, within 1 ps, as the source SDC.
``make views-sdc-fault`` shows the check failing on three bad copies of
``avs_fmc.sdc``, with reference pins on registers that do not exist, with
the hold uncertainty on a clock that does not exist, and with ``clk`` at
8.0 ns.

How far the timing models go
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` alone leaves three things out of a model, and the
views carry all three (figures of the views that ``make views`` built on
the databases of release 1.1 in run views-slew-2):

- It writes the setup and hold constraints of the inputs with the corner's
  delays and without the SDC's derates, so a chip that derates by 5% would
  see each input better than it is by 5% of the block's clock latency and
  input path. ``flow/model_boundary.tcl`` times every data input again, in
  a session of the same one corner with the mode's SDC and each port
  launched at its clock's edge as the model writer does, and
  ``flow/model_boundary.py`` puts the derated constraint into the model.
  The derates raise them by 0.022 to 0.116 ns at fast and 0.050 to
  0.261 ns at slow on the frozen block (``m_axi_arready`` the most), and by
  0.018 to 0.106 and 0.043 to 0.238 ns on the ECO block.
- It times at slews of 0 and writes each input constraint as one figure
  and each clock-to-output arc over the load alone, so neither the slew of
  the chip's driver, which slows the first cells inside the block, nor the
  slew at ``clk`` and ``hclk``, which slows the block's own clock tree, is
  in the model. The same session times every constraint at data slews of
  0, 0.1, 0.3 and 0.8 ns and at clock slews of 0, 0.1 and 0.3 ns, and
  every output's shortest and longest path at each clock slew. The views
  hold each constraint as a table over the clock pin's and the data pin's
  transition (template ``korat_constraint``) and each clock-to-output arc
  as a table over the clock pin's transition and the load (template
  ``korat_clock_load``), which a timer reads at the slews that the chip
  gives. On the frozen block in ``func``, from data slew 0 to 0.8 ns the
  setup constraints rise by 0.260 to 0.357 ns at slow (0.119 to 0.220 ns
  at fast) and the hold constraints fall by 0.235 to 0.323 ns (0.107 to
  0.199 ns); from clock slew 0 to 0.3 ns the setup constraints fall by
  0.072 to 0.130 ns (0.037 to 0.075), the hold constraints rise by 0.079
  to 0.144 ns (0.040 to 0.083) and the clock-to-output paths grow by 0.075
  to 0.137 ns (0.039 to 0.079). A constraint at a clock and a data slew
  together is the sum of the two effects, which ``make views-flat-chip``
  tests. Between the points a timer reads linearly, and beyond 0.8 ns of
  data slew or 0.3 ns of clock slew it extrapolates from the last two.
- It writes one clock-to-output arc an output, the longest path, which a
  timer then uses for hold as well. The ``_min`` views hold the same model
  with each clock-to-output table moved down so that, read at the mode's
  10 fF output load and the pin's own capacitance, which a timer adds, it
  gives the shortest path, timed without derates. ``ahb_hreadyout`` has the
  largest lead, 0.926 ns at fast and 2.367 ns at slow on the frozen block
  (0.844 and 2.174 ns on the ECO block) at a clock slew of 0, since its shortest path starts at
  a register next to the port. Read the views with ``read_liberty -max`` and
  their ``_min`` views with ``read_liberty -min`` (or the chip timer's
  equivalent), so that setup uses the longest path and hold the shortest.

The clock-to-output arcs carry no derates, and the chip applies its own to
them as to any cell. ``rst_n`` has no hold constraint in the ``func``
models, because ``constraints/func.sdc`` sets hold from it false (its assert
is asynchronous and its release is bounded by a maximum delay); the chip
takes the same exception.

``make views-flat`` (``make views-flat-eco`` for the ECO block) checks the
models against the block they came from. At each mode and corner it times
every data port twice: on the netlist with the view's SPEF, and on the
models alone as one cell in a wrapper, the view read for max and its
``_min`` view for min. Both sides have propagated clocks, as a chip has
after its clock tree (with ideal clocks OpenSTA takes the model's
clock-tree path out of its arcs), the mode's 5% derates, input and output
delays of 0 and the mode's output load. It compares the worst setup and
hold slack through each port and fails where the two differ by more than
20 ps or 2% of the path. On the views of both blocks it passes at both
modes and all three corners (run views-flat-2, record *Timing models with
their boundary figures*): the inputs and output hold agree to the
picosecond, and output setup is 5 to 19 ps pessimistic in the models, by
as much as the model writer's tables, read at 10 fF and the pin's
capacitance, lie above the longest path. On the views of the mended RTL's
blocks (the frozen block of run rel-15, the ECO block of run rel-16) it
passes again at both modes and all three corners, with the same picture:
inputs and output hold within 1 ps, output setup 5 to 18 ps pessimistic. The first comparison, on the views of release 1.0 written by
``write_timing_model`` alone, failed at every mode and corner (record
*Timing models against the flat block*): inputs up to 0.261 ns and the hold
of ``ahb_hreadyout`` up to 1.679 ns optimistic.

``make views-flat-chip`` (``make views-flat-chip-eco``) makes the same
comparison at boundary conditions nearer a chip's: each data input driven
by the specification's port driver, ``sg13g2_buf_4``, through 50 fF of
chip wire, 50 fF on each output, and a slew of 0.15 ns at both clock
ports. Without the clock slew, on the views of release 1.1, whose input
constraints were scalars at slew 0, it failed at every mode and corner of
both blocks, with input setup up to 90 ps optimistic at slow (run
views-slew-1); with the data-slew tables alone, a clock slew of 0.15 ns
left input hold up to 86 ps and output setup up to 73 ps optimistic at
slow (timed by hand on the frozen block, ``func``, run views-slew-2; record
*Timing models over the input and clock slews*). On the views with both
tables it passes on both blocks, both modes and all three corners: within
6 ps on the optimistic side, within 17 ps on the pessimistic side, on
release 1.1's views and on the mended RTL's (runs rel-15 and rel-16)
alike.

``make views-flat-chip-heavy`` (``make views-flat-chip-heavy-eco``) takes
a second such point with both slews larger at once, so that the clock and
data tables are read away from their axes together: ``sg13g2_buf_2``
through 200 fF on each data input (data slews of 0.51 to 0.94 ns at the
block's pins at slow, partly beyond the last table point of 0.8 ns, and
0.21 to 0.37 ns at fast), 150 fF on each output and 0.25 ns at the clock
ports. On the views of release 1.1's databases as rebuilt by run rel-7
it passes on both blocks, both modes and all three corners: within 11 ps
on the optimistic side (input setup at slow) and 14 ps on the pessimistic
side (output setup at slow; run views-heavy-1, record *A second chip
point for the timing models*). On the views of the mended RTL's blocks
(runs rel-15 and rel-16) it passes as well, within 11 ps optimistic and
14 ps pessimistic on the frozen block and 9 and 14 ps on the ECO block.

So the models, read as above, time the block's boundary within 20 ps of
the flat block at these three sets of boundary conditions: slews of 0 with
10 fF on each output; the specification's driver through 50 fF with
50 fF on each output and 0.15 ns at the clock ports; and
``sg13g2_buf_2`` through 200 fF with 150 fF on each output and 0.25 ns at
the clock ports. The models are
written without a driving cell, and the chip adds its own. Other slews
and loads rest on the models' tables and were not compared. A chip that signs off with
margins tighter than that, or under conditions far from these, should
time the boundary with the netlist and SPEF of the views; the block's own
SDC needs them anyway, since its port budgets refer to registers inside.
``make views-flat-fault`` shows the
comparison naming ``pred_data[0]`` on a fast model whose clock-to-output
arcs were cut by 0.2 ns, ``make views-boundary-fault`` shows
``flow/model_boundary.py`` failing and writing nothing when a figure is
missing, a shortest path is longer than the longest, a table lies under
the longest path, a constraint has no figure at one of the input slews
or a pin's timing groups do not stand together, and ``make
views-check-fault`` shows the views check failing on a fast ``_min`` view
with the slow arcs.

What was run and what was not
-----------------------------

The views and the sign-off figures of both blocks are in the README's table
of targets and in the run records in ``runs/``, and this page repeats none
of them. In short, for the mended RTL (frozen block of run rel-15, ECO
block of run rel-16): the frozen block is signed off (its sign-off and
release runs pass); the ECO block passes every check of its sign-off but
one, the ``[frozen]`` logic comparison with the frozen block, which the
sign-off tool cannot make on the updated kit, so the ECO block is handed
off as not signed off. The project's own checks (every banned cell gone,
every other frozen cell kept, and the netlist equivalence that sign-off
proves) stand in for that comparison. Sign-off leaves the kit's extra DRC
rules out (``extra_rules = false`` in both sign-off configurations); ``make
drc-full`` ran them on both GDS files of release 1.0 (record *The kit's
full decks on rel-2*) and of release 1.1 as rebuilt by run rel-5 (record
*Release 1.1 rebuilt on a replaced machine (rel-5)*), which showed no
marker in either block's own layout, only 7,694 inside the kit's SRAM
macros, which are the kit's own layout. The full DRC was not run on
the mended RTL's blocks when this was written. The kit's antenna
deck and a stricter reading that counts a driver's diffusion only from the
layer that joins it pass both blocks of release 1.1 and both blocks of
the mended RTL (runs rel-15 and rel-16).
Under that reading six nets of each block of release 1.0 exceeded the
ratio of 200 (216.9 the highest), inside the block and away from its pins;
since release 1.1 a diode stands beside each gate pin that comes within 5%
of the limit once the pin's own metal is counted (record *Diodes for the
metal of a gate's own pin*). The timing models were compared with the flat
block at its boundary, at slews of 0 with 10 fF loads, at the
specification's driver through 50 fF with 50 fF loads and a clock slew of
0.15 ns, and at ``sg13g2_buf_2`` through 200 fF with 150 fF loads and a
clock slew of 0.25 ns, and agree with it within 20 ps at all three on the
views of both blocks of the mended RTL (*How far the timing models go*).
The IR drop is static
only, current density is not judged, and the feed points rest on our assumed
strap offsets. The abstract was tried in a chip-level antenna check of one
net at a time (``make views-chip-antenna``), and in a chip whose router
reaches all its signal pins from the die's edges (``make
views-chip-route``), but not in a chip with other blocks, a power grid or
pads. We have not read
the timing views into a chip-level run, and nothing of the block has been
made in silicon.
