Repair of the routed upright-store block
========================================

Run fp1 routed to 0 violations and 0 antenna nets (*The averager store turned
upright*). Its database then went three times through the repair stage, each
time from the same ``6_route.odb``, and each result was judged by a full
sign-off run. Only the repair stage changed between them.

fp1-r1 (edd5908)
----------------

The first repair crashed right after its extraction::

    Signal 11 received
     2# sta::CheckFanouts::check(sta::Net const*, ...)

The crash came from ``sta::max_fanout_violation_count``, which the stage had
just started calling. The violators are now counted from
``report_check_types``. The repair also read the nominal extraction at both
corners, while sign-off scales it by 1.12 at slow and 0.88 at fast, so it now
scales the SPEF's capacitance unit the same way.

The sign-off run gave SIGNOFF FAIL with 27 checks passing. Setup was met at
+0.265 ns and hold at +0.055 ns, and routing, DRC, LVS and antennas passed.
The failures were:

* electrical: 2 SRAM inputs over slew (list table ``A_DIN[47]``, 0.700 ns
  against 0.595 ns; data way 0 ``A_DIN[28]``, 0.622 ns), 4 SRAM outputs over
  capacitance (worst tag 1 ``A_DOUT[24]``, 82.3 fF against 64 fF) and 2 flop
  outputs at 307 and 312 fF against 300 fF. There was also ``port_buffers``:
  164 ports meet logic with no buffer between.
* clocks: 9 clock pins over 150 ps at typical, worst 189 ps.

The SRAM pins were not behind their macros any more. Their registers or
repair buffers sat 230 to 310 um along the pin edge (tag 1 ``A_DOUT[24]``
feeds a register at (636, 660) um from a pin at (339, 649) um), and
``repair_design`` had judged them on estimated wires. The clock pins were on
two leaves whose single driver sits on the far side of the tags, and on the
SRAM branch net that runs 1,100 um from data way 3 to data way 1.

fp1-r2 (9f81448)
----------------

Macro pins and drivers over their limit on the routed wires now get a buffer
in front of the pin or beside the driver, and clock pins over 0.17 ns at slow
get a buffer beside them::

    repair before: 16 slew, capacitance and fanout violations
    repair before: 10 clock pins over 0.17 ns of slew at slow
    repair: 12 buffers for slew, capacitance and clock slew on the routed wires

The sign-off run gave SIGNOFF FAIL with 28 checks passing. Clocks passed, and
the only failure was electrical ``port_buffers``. The floorplan stage removes
synthesis's buffers, port buffers among them, so that ``repair_design``
buffers with placement in view, and no stage put port buffers back. Route-3
had the same fault, hidden under its other electrical failures.

``make targets`` on r2 failed one line, the SRAM clock lead at slow::

    sram_clock_lead_slow     1.338 ns (3.166 - 1.828)           1.55 to 2.05 ns                FAIL
    sram_clock_lead_fast     0.626 ns (1.482 - 0.855)           0.6 to 1.1 ns                  PASS

The clock-tree stage had stopped at 1.897 ns on placement parasitics. On the
routed wires the SRAM branch's long nets to the corner macros were slower and
the register tree faster than that estimate showed.

fp1-r3 (e725eca)
----------------

The repair now puts a buffer at every port (``buffer_ports``, 32 inputs and
145 outputs). It then measures the lead on the routed wires and takes delay
buffers out of the SRAM branch head until the lead is back in range::

    repair: 177 port buffers
    repair: SRAM clock lead 1.396 ns at slow on the routed wires, 3 delay buffers of 0.154 ns out of the branch
    repair: 200 cells new or resized, 397 nets routed again
    repair: 0 router violations, 0 antenna violations after 1 antenna rounds
    final: setup WNS 0.298 ns, TNS 0.0 ns at slow; hold WNS 0.156 ns at slow, 0.009 ns at fast (nominal extraction)

This database is the one that ``make signoff`` at 35ac802 judges. Its
figures are in the README and in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - run
     - checks passing
     - electrical
     - clocks
     - SRAM lead at slow
   * - fp1-r1
     - 27
     - 8 pins over, 164 ports unbuffered
     - 9 pins over 150 ps
     - not measured
   * - fp1-r2
     - 28
     - 164 ports unbuffered
     - pass
     - 1.338 ns (range 1.55 to 2.05)
   * - fp1-r3
     - see the README
     - see the README
     - see the README
     - see the README

The repair still judges the port buffers and the lead only on the routed
database. The clean fix for both belongs earlier: port buffers in the
placement stage, and a lead target in the clock-tree stage that allows for the
routed branch. Both changes would mean another route, which this pass did not
run.
