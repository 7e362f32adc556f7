Kit update by ECO on the signed-off block
=========================================

The ECO starts from the final database of the signed-off frozen block (run
fp1-r3) and takes it onto the updated kit. The updated kit is the installed
one without ``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1``, ``sg13g2_buf_1``
and ``sg13g2_inv_1``, and with 10% more wire capacitance on Metal2 to Metal5
and 6% more on TopMetal1. All stages ran with 8 threads from ``make eco``.

eco-1 (35ac802 with the ECO scripts of 49d9b1c's parent)
--------------------------------------------------------

This run was built inside the first ``make signoff``, by its ``targets-eco``
step, from the ECO scripts of the work tree at that time. Those scripts are
not committed as they ran, so eco-1 is a trial.

::

    swap: 1129 sg13g2_dlygate4sd3_1 to sg13g2_buf_2
    swap: 4318 sg13g2_inv_1 to sg13g2_inv_2
    eco after swap: setup WNS 0.067 ns, TNS 0.0 ns at slow; hold WNS -0.320 ns at slow, -0.098 ns at fast
    eco after repair: setup WNS 0.067 ns, TNS 0.0 ns at slow; hold WNS 0.110 ns at slow, 0.030 ns at fast
    eco hold cells: 1763, 1.21% of the cell area
    eco cells: 5447 swapped, 0 resized by repair, 636 new; 2468 of the old ones moved in legalisation; 11123 nets routed again
    eco route: 0 router violations, 0 antenna violations after 1 antenna rounds
    final: setup WNS 0.300 ns, TNS 0.0 ns at slow; hold WNS 0.119 ns at slow, 0.020 ns at fast (nominal extraction)

``make targets-eco`` passed: 0 banned instances, 64,322 of 64,322 unbanned
frozen instances kept with their master, origin and orientation (100%), hold
cells 1.21% of the cell area, SRAM clock lead 1.594 ns at slow and 0.734 ns at
fast. The 2,468 cells that moved are swapped cells, which are wider than the
banned ones.

The sign-off run (``--record``) gave SIGNOFF FAIL with 26 checks passing.
Setup and hold passed at every mode and corner (slack 36 of 36), and so did
equivalence, routing and antennas. The failures were:

* electrical: 8 SRAM outputs over 64 fF at slow (worst tag 1 ``A_DOUT[33]``,
  77.4 fF). The extra wire capacitance took nets that passed on the frozen
  block over the limit, and the ECO's ``repair_design`` had left them.
* drc and lvs: not run, since the step that built eco-1 writes no GDS.
* frozen ``logic``: 15,562 changes, each a start instance of a banned cell or
  a net on one (``sg13g2_inv_1 _45763_`` is ``sg13g2_inv_2 _45763_`` in the
  ECO, and is reported as removed). The check reads the start database with
  the ECO's corners, whose Liberty has no model of a banned cell. This is a
  fault of the tool, and it stands in ``signoff/pending`` with a reason that
  starts with ``tool:``. Sign-off ``equiv`` proves the ECO netlist equal to
  the frozen netlist with the same swaps, and ``make targets-eco`` counts
  every unbanned start instance.

eco-2 (49d9b1c)
---------------

The ECO repair now buffers any pin over its slew or capacitance limit on the
updated wires, as the frozen repair does::

    eco electrical: 9 buffers at pins over their slew or capacitance limit
    eco after repair: setup WNS 0.067 ns, TNS 0.0 ns at slow; hold WNS 0.110 ns at slow, 0.030 ns at fast
    eco cells: 5447 swapped, 0 resized by repair, 643 new; 2469 of the old ones moved in legalisation; 11136 nets routed again
    eco route: 0 router violations, 0 antenna violations after 1 antenna rounds
    final: setup WNS 0.298 ns, TNS 0.0 ns at slow; hold WNS 0.119 ns at slow, 0.021 ns at fast (nominal extraction)

``make targets-eco`` passed 5 of 5 (0 banned, 100% kept, hold cells 1.21%,
lead 1.593 and 0.733 ns), the scan flush passed 8 of 8 chains on the ECO
netlist, and ``make views-eco`` built the 14 views. The sign-off run with
``--record`` gave SIGNOFF OPEN: 29 checks pass, electrical 19 of 19, DRC 3 of
3 and LVS 12 of 12 among them, and ``[frozen]`` logic is open on its
``tool:`` row. Worst setup is +0.079 ns and worst hold +0.016 ns, both at
slow and fast respectively in the functional mode.
