A chip with the abstract inside
===============================

The hand-off notes listed a chip with the abstract inside as not run; the
abstract had been tried one chip net at a time (record *A chip-level
antenna check with the abstract*). ``make views-chip-route``
(``flow/chip_route.tcl``, 2809b5c) builds a chip in OpenROAD from the
technology and cell LEFs and the block's abstract: a die 100.8 um larger
than the block on each side, the block placed at (100.8, 100.8) um and
fixed, and for each of the abstract's 380 signal pins (clocks included) a
chip port on the die edge that faces the pin's edge, at the pin's place
along it, on the pin's layer and with the pin's size, joined to the pin by
one net. The tracks are the block's own (every 0.48 um in x and 0.42 um in
y on Metal1 to Metal5, as ``flow/floorplan.py`` makes them), and 100.8 um
is a multiple of both, so the block's pins land on the chip's tracks. The
nets are routed on Metal2 to TopMetal1 by the global and the detailed
router. The check fails on any router violation, on a net without a routed
wire at least 99.8 um long, and on a router that stops.

Run chip-route-1
----------------

On the abstracts of both blocks of rel-4 (release 1.1), on 2026-12-23
(excerpt ``runs/excerpts/chip-route-1.txt``):

.. list-table::
   :header-rows: 1

   * - block
     - pins (north, east, south, west)
     - router violations
     - nets unrouted or short
     - chip ports off their track
     - antenna nets (OpenROAD)
   * - frozen
     - 380 (129, 69, 114, 68)
     - 0
     - 0
     - 0
     - 0
   * - ECO
     - 380 (129, 69, 114, 68)
     - 0
     - 0
     - 0
     - 0

Each run took under 5 seconds. A first try at a margin of 100 um, with the
platform's own track file (0.42 um in x on Metal2 and Metal4, 0.48 um in y
on Metal3), also routed every net with 0 violations, but 251 chip ports
stood off their tracks (DRT-0422); the check therefore uses the block's
tracks and a margin on both grids, and the hand-off notes now give the
pins' grid.

The fault case, ``make views-chip-route-fault``, copies the abstract with
``cmd_valid``'s shape moved onto ``cmd_ready``'s. The chip then has two
ports on one place, the global router stops (GRT-0080, "At least 2 pins in
position (0.00um, 668.54um), layer Metal3"), and the check fails as it
should.

Not done
--------

The supply pins, a chip power grid, pads and other blocks are left out, so
the check says nothing of the chip's power connection or of congestion
around the block among other logic. The antenna count is OpenROAD's, which
does not read the abstract's own metal (see the hand-off notes).
