Korat-MC integration notes
==========================

Korat-MC (``avs_fmc``) is a hard block of the decoder chip. It takes
macroblock commands from the entropy decoder on its west edge, sends
predictions to reconstruction on its east edge, reads the frame store through
the memory fabric on its north edge and is programmed over AHB-Lite on its
south edge. This page lists what the chip has to provide and what it gets.
The behaviour at the ports is specified in *Korat-MC interface*, and the
reasons for the figures below are in *Korat-MC specification*. The block has been routed once and judged
by sign-off, which is not passed yet. Figures here are planned unless they
name the run that measured them.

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
     - 25 MHz
     - the chip's core clock. The command, prediction and AXI4 ports are
       synchronous to it, so the entropy decoder, reconstruction and the
       fabric port must run on it too.
   * - ``hclk``
     - 100 MHz (10.0 ns)
     - 25 MHz
     - the AHB fabric clock

The block treats the two clocks as asynchronous and crosses between them
only in its own register crossing. The chip's constraints must therefore not
time paths between ``clk`` and ``hclk`` through the block, even where both
come from one PLL. Neither clock is divided or generated inside the block. If
the chip derives either clock by division, it must deliver the divided clock
itself at the port, because the block's timing model has no generated clocks.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - assertion
     - release
   * - ``rst_n``
     - asynchronous, active low
     - any time, since the block synchronises the release to ``clk`` itself
   * - ``hresetn``
     - asynchronous, active low
     - synchronous to ``hclk``, as AHB-Lite requires

Each reset may be asserted alone, and the block defines what a reset of one
domain does (*Korat-MC interface*, Resets). Two consequences matter for the
chip.

- ``rst_n`` is also the reset of the AXI4 read port. The memory fabric must
  reset its port to the block with ``rst_n`` and drop the reads in flight.
  After a core reset the block reuses its read IDs from 0, so a late beat of
  an old read could otherwise be taken as data for a new one. A beat that
  does arrive for no outstanding read is dropped and counted in
  ``STRAY_BEATS``, but that is a safeguard, not a substitute for the rule.
  A beat that is already on the wire when the reset is asserted must arrive
  before the block can reuse its ID: after the release the block clears its
  tags for 256 cycles and sends no read in that time, so the fabric has 256
  ``clk`` cycles to deliver or drop such a beat. The cache's message model
  shows that a beat arriving later than that could be taken for a new read.
- While ``rst_n`` is asserted, the AHB slave answers every access at once
  with ERROR. Software that resets the core must wait for the release before
  it writes descriptors again.

``hresetn`` is used directly in the ``hclk`` domain. It must not be passed
through an extra synchroniser on the chip, because the first transfer after
its release is served.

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

The block only reads, so the fabric ties off the write channels of this port.
Every read is one 16-byte burst of two beats, and up to eight reads are
outstanding, each with its own ID. The fabric may return beats of different
IDs in any order and interleaved. The channel details are in *Korat-MC
interface*, AXI4 read master. The sustained throughput assumes that the fabric
answers within about 20 ``clk`` cycles and can deliver one beat a cycle.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``cmd_*``, ``clk``, ``rst_n``
   * - east
     - ``pred_*``
   * - north
     - ``m_axi_*``, in the gap between the two northern data macros
   * - south
     - ``ahb_*``, ``hclk``, ``hresetn``, ``scan_*``

The block uses Metal1 to TopMetal1. Signals route on Metal2 to TopMetal1 and
their pins sit on the block edge on those layers. TopMetal2 belongs to the
chip, and it is the only layer on which the chip may route over the block.
The LEF abstract gives every pin's layer and position.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``. The macros' ``VDDARRAY``
is joined to ``VDD`` inside the block. The block's power pins are its
TopMetal1 straps, which run north to south over the whole block.

The chip must run TopMetal2 straps of both nets east to west across the whole
block and connect them to the block's TopMetal1 straps at every crossing.
Where we assume those straps to lie is given with the hand-off views below.

The static drop limit is 3% of the supply on each rail. This is the block's
own share, counted from those feed points down to the cells and macros. The
drop in the chip's grid from the pads to the feed points comes on top of it,
so the chip has to budget its own part in addition to the block's 3%.

Test
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - use
   * - ``scan_mode``
     - 1
     - test mode. It bypasses the core's reset synchroniser, so the tester
       controls every flop's reset from ``rst_n``.
   * - ``scan_en``
     - 1
     - shift enable, also the scan enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - chains 0 to 6 on ``clk``, chain 7 on ``hclk``

The timed modes are ``func`` (``scan_mode`` and ``scan_en`` 0) and ``shift``
(both 1, both resets held inactive, both clocks at 25 MHz). The chain lengths
will be known after the scan stitch. The BIST pins of the SRAM macros are
tied inactive in the block, so the chip cannot run the macros' own BIST, and
the block has no other test access to the memories.

Hand-off views
--------------

Every view is delivered twice, for the frozen block on the installed kit and
for the ECO block on the updated kit. ``make views`` writes them from the
final database (``build/avs_fmc/6_final.odb``) into ``build/avs_fmc/views/``
and fails if any of them is missing or empty. The GDS is not one of them. It
is written by ``make gds`` from the same database.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - how it is made
     - corner
   * - ``avs_fmc.lef``
     - abstract with the outline, the signal pins on their layers and the
       supply pins on the TopMetal1 straps. Metal1 to TopMetal1 are
       obstructed over the whole outline.
     - ``write_abstract_lef -bloat_occupied_layers``
     - none
   * - ``avs_fmc.v``
     - netlist of the routed block with its scan chains, without supply
       connections and without fill and decap cells
     - ``write_verilog``, leaving out every cell that has no signal pin
     - none
   * - ``avs_fmc_pg.v``
     - the netlist with ``VDD`` and ``VSS`` connections, with no cell left out
     - ``write_verilog -include_pwr_gnd``
     - none
   * - ``avs_fmc_typ.spef``
     - parasitics of every routed signal net
     - ``extract_parasitics`` with the platform's OpenRCX rules
     - typ
   * - ``avs_fmc_slow.spef``, ``avs_fmc_fast.spef``
     - the typ parasitics with every capacitance scaled by 1.12 (slow) and
       0.88 (fast)
     - the capacitance unit of the typ SPEF rewritten from 1 PF
     - slow, fast
   * - ``avs_fmc_slow.lib``, ``avs_fmc_typ.lib``, ``avs_fmc_fast.lib``
     - timing model of the ``func`` mode
     - ``write_timing_model`` in one OpenROAD session per corner, from the
       corner's Liberty and SPEF and ``constraints/func.sdc`` without
       ``set_driving_cell``
     - slow, typ, fast
   * - ``avs_fmc_shift_slow.lib``, ``avs_fmc_shift_typ.lib``,
       ``avs_fmc_shift_fast.lib``
     - timing model of the ``shift`` mode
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
between its minimum and nominal ones, over all entries of their tables.
Resistance stays nominal at every corner, so the slow parasitics understate
the resistance of a true worst-case extraction.

Each timing model is written in a session that holds one corner alone. With
several corners loaded, the fast model would take the slow clock-to-output
delays and hide hold misses at the chip level. The models are written without
the SDC's input driver, because ``write_timing_model`` counts the driver into
every arc and the chip adds its own.

The delivered SDC holds plain commands and numbers and sources nothing. The
port budgets count from the mean clock arrival at the block's registers, so
each is written with ``-reference_pin`` on the clock pin of the register
nearest that mean, one register for ``clk`` and one for ``hclk``. Those pins
are inside the block, so the SDC is read with the block's netlist
(``avs_fmc.v``) and not with the timing model alone. Before a delivered SDC is
accepted, a fresh OpenROAD session reads it on the same database without
``::clock_tree_built``. That read must give no warning or error, leave no
endpoint unconstrained and give the same setup and hold WNS and TNS at all
three corners, within 1 ps, as the source SDC. ``make views-sdc-fault`` shows
the check failing on three bad copies of ``avs_fmc.sdc``. In the first the
reference pins name registers that do not exist, in the second the hold
uncertainty names a clock that does not exist, and in the third ``clk`` runs
at 8.0 ns.

Power feed points
~~~~~~~~~~~~~~~~~

The chip's own strap positions are not known yet, so we assume them. The
chip's TopMetal2 straps of each net are taken at a 100 um pitch, ``VDD`` at
25 um + k x 100 um and ``VSS`` at 75 um + k x 100 um above the die's south
edge (k = 0, 1, 2 and so on). ``flow/power_sources.py`` places a feed point
wherever one of these straps crosses a TopMetal1 strap of the same net, and
the block's static IR-drop analysis takes its sources from those points. If
the chip's straps lie elsewhere, the feed points must be generated again and
the analysis repeated. No IR-drop figure has been measured yet.

What has been run
~~~~~~~~~~~~~~~~~

The final database does not exist yet, so ``make views`` has been run only on
a copy of the globally routed database (``6_groute.odb``). Extraction needs
the detailed route, and on that database the layout step stops at its route
check, after it has written the abstract and both netlists. We put the
global-route parasitics (``estimate_parasitics -global_routing``) in place of
``avs_fmc_typ.spef``, and every other view was made from them by the rules
above. On that stand-in both SDCs read back cleanly with the same slack at
every corner, all six models were written, ``make views-sdc-fault`` failed on
all three bad copies, and ``make views`` failed on an emptied model. Extraction has
not been run, so no timing figure is given here.
