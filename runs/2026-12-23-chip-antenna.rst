A chip-level antenna check with the abstract
============================================

The LEF abstract has carried the antenna figures of every signal pin since
run rel-2 (``flow/abstract_antenna.py``), but no chip-level check had read
them. Run chip-antenna-1 tries them in OpenROAD's
``check_antennas``, on the abstracts that ``make views`` and ``make
views-eco`` wrote at f0383d9 from the databases of run rel-3, on
2026-12-23, with the script of 5910e7f. Excerpts are in ``runs/excerpts/chip-antenna-1.txt``.

Method
------

``flow/chip_antenna.tcl`` builds one chip a case: the block's abstract
placed as a fixed macro, one chip input pin on the die edge facing one of
the block's pins on that pin's layer, a chosen distance away, and one net
between the two. The global and detailed routers route it (one straight
wire on the pin's layer), and ``check_antennas`` judges it. Each case
states how many violating nets it expects, and prints the check's
cumulative area ratio next to two figures of its own: the chip wire alone
(routed length x the layer's width / the pin's gate area) and the same with
the pin's own ``ANTENNAPARTIALMETALAREA`` on that layer added. ``make
views-chip-antenna`` runs four cases and fails if any of them gives another
count, has no route or no ratio in the report.

Figures
-------

.. list-table::
   :header-rows: 1

   * - case
     - expected
     - frozen block: check's ratio (chip wire alone; with the pin's metal)
     - ECO block
   * - ``cmd_valid``, 700 um of Metal3, no diode inside
     - 1 violation
     - 444.6, violated (444.7; 461.6)
     - 444.6, violated (444.7; 463.4)
   * - ``cmd_valid``, 60 um of Metal3
     - none
     - 37.7 (37.7; 54.7)
     - 37.7 (37.7; 56.5)
   * - ``scan_mode``, 700 um of Metal4, a diode inside
     - none
     - 343.9 against an allowed 40,308 (343.9; 561.6)
     - the same
   * - ``ahb_hwdata[8]``, 60 um of Metal4
     - none
     - 108.2 (108.2; 277.6)
     - 55.4 (55.4; 141.2)

Both blocks pass all four cases. ``make views-chip-antenna-fault`` runs the
first case on a copy of the frozen abstract whose ``cmd_valid`` has lost its
gate area: the chip's check finds no violation, and the case fails as it
should.

What it shows
-------------

- OpenROAD reads the gate area of the abstract's pins (the first two
  cases, and the fault case, where without it the long wire is not seen)
  and the diffusion area of a diode on the block's net (the third case).
- It does not read ``ANTENNAPARTIALMETALAREA``: in every case its ratio is
  the chip wire alone. A chip that checks with OpenROAD misses the block's
  own metal on the pin's net. On the frozen block that metal, summed over
  its layers, is over 200 times the gate area on seven inputs
  (``ahb_hwdata[8]`` the most, 303), and over 100 on 80 of the 199 inputs
  without a diode; on the ECO block it is under 200 on every input (158 at
  most; on ``ahb_hwdata[8]`` the delay cell at the input became a drive-2
  buffer with twice the gate area). The kit's antenna deck and sign-off
  pass these nets in the block's own layout.
- The hand-off notes advise the chip to count the block's metal itself or to
  put a diode beside each of the block's inputs.

Not done
--------

The check routes one net at a time into a chip that holds nothing else. The
abstract was not read into a chip, and no chip's GDS went through the kit's
deck with the block inside.
