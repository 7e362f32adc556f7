The averager store turned upright
=================================

The first full route (route-3) left 40 router violations, 6 DRC markers and
2 shorts, all over or beside the averager store, which lay across the middle
of the east half with its 200 pins on its north edge. Over the macro only
TopMetal1 runs north to south, so the east half's north-south wiring had to
squeeze past its west end, and its pins sat under the averager logic and the
prediction pins. The same run had 28 SRAM inputs over the slew limit and 9
SRAM outputs over the capacitance limit. The worst of them
(``u_vector.u_table`` ``A_DIN[35]``, 1.47 ns against 0.595 ns) is driven by a
list builder register at (504, 282) um, under the list table, while the pin
is on the table's north edge at y = 378 um. The wire runs round the east end
of the 784 um macro. The store's ``A_DIN`` pins had the same fault, since the
interpolator registers that drive them sat south of the store. The placer
sees a macro pin as a point, so it does not know which side of the macro a
cell is on.

Changes
-------

Run fp1 is commit 2160bc3 from synthesis's netlist onward, 8 threads.

* The outline is the frozen one, taken as fixed figures.
* The store stands upright (R270) flush with the east edge of the core,
  140 um above data way 3, pin edge facing west. The ``pred_*`` pins are
  centred on the east edge between it and data way 1. Its supply pins now run
  east to west, and the cell grid's TopMetal1 straps cross them (a VSS strap
  over the full-length ``VSS!`` pins, a VDD strap over ``VDDARRAY!`` and four
  full-length ``VDD!`` pins). The first try gave the store TopMetal1 straps of
  its own, which cut the cell grid's straps there and left the macro grid
  unconnected (PSM-0069 on VDD and VSS).
* Metal1 to Metal4 are blocked over every SRAM except a 2 um strip along its
  pin edge, from the power-grid stage on.
* After global placement, cells on one macro's nets that lie behind it move in
  front of its pin edge (170 cells), and the 16 nets that reach two macros get
  a buffer in front of each.
* Global route holds back 0.72 of Metal2 and 0.6 of Metal3 (was 0.65 and 0.5).
* The clock tree splits any clock net over a fanout of 8 (8 buffers), builds
  the SRAM branch to a lead of 1.75 ns at slow (7 buffers), and the scan
  chains are restitched in clock-leaf order.
* The router runs to its own limit of 64 rounds, with up to four antenna
  rounds.

Results
-------

::

    place: 170 cells moved from behind a macro to its pin edge
    place: 16 buffers in front of macros on nets shared between macros
    placed: setup WNS 0.513 ns, TNS 0.0 ns at slow; hold WNS -0.286 ns at fast (ideal clocks)
    cts: 8 buffers split clock nets over a fanout of 8
    cts SRAM branch round 8: lead 1.897 ns at slow, target 1.750
    scan leaf total: 10311 flops; hops across leaves 8095 before, 3127 after
    cts hold repair: 1127 cells, 18403 um2, 1.40% of 1314999 um2 of cells
    cts after legalisation: setup WNS 0.120 ns, TNS 0.0 ns at slow; hold WNS 0.186 ns at slow, 0.042 ns at fast
    Metal2          171262        107722           62.90%             0 /  0 /  0
    Metal3          310881        179743           57.82%             0 /  0 /  0
    Metal4          536688        132899           24.76%             0 /  0 /  0
    Metal5          688656        122546           17.79%             0 /  0 /  0
    groute: setup WNS -0.655 ns, TNS -19.9 ns at slow; hold WNS -0.158 ns at slow, -0.124 ns at fast

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - fp1
   * - router violations by round
     - 15,078, 3,040, 2,625, 128, 90, 40 (stopped at 6 rounds)
     - 15,099, 2,571, 2,076, 38, 2, 2, 0
   * - detailed route time
     - 22 min to 40
     - 22 min to 0
   * - hold cells after the tree
     - 1.98%
     - 1.40%
   * - scan hops across clock leaves
     - 8,095
     - 3,127
   * - antenna nets after the route
     - 115
     - 165, then antenna rounds
