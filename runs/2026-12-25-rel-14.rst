The new layout of the mended RTL (rel-14)
=========================================

Run rel-14 was one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1``
in a clean clone of fdb2f58 with an empty build folder: the RTL with the
four mends (AVS centre positions, interrupt writes behind a pending commit,
read data across a core reset, latency assertions across a short reset)
through the whole flow inside the frozen outline. The excerpt is
``runs/excerpts/rel-14.txt``.

The layout closed in the flow's own terms. Placement gave +0.234 ns at slow
(release 1.1's netlist: +0.513 ns), now on the list builder's rank compare
(``slot[2]`` to ``rank[17]``). The clock tree needed 1,494 hold cells
(1.80% of the cell area, 1.40% before), global routing had no overflow, and
detailed routing ended at 0 violations, with 0 antenna nets after two
antenna rounds. On the routed wires the list builder's paths came out at
-0.539 ns, and the routed repair resized three cells to +0.007 ns; the
final database read +0.257 ns on the nominal extraction.

Sign-off failed the frozen block on one item of 29:

::

    FAIL  electrical   17 of 19 items passed, 232 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_avg.u_store.u_macro/A_DOUT[51] 65.28 fF (at most 64)

Every other check passed, among them slack (func +0.191, +1.576 and
+2.300 ns setup and +0.172, +0.088 and +0.032 ns hold at slow, typical and
fast), DRC, LVS, routing, antenna, IR and the bench. ``make targets``
passed 12 items with the size miss pending: hold cells 1.80%, SRAM clock
lead 1.594 ns at slow and 0.741 ns at fast.

The failing pin is the averager store's output bit 51, whose net runs about
270 um from the upright store at the east edge to ``forward_2[51]``. The
repair's own extraction had put its wire at 55.28 fF nominal, 61.9 fF at
1.12, so with the register pin it read just under 64 fF and got no buffer.
Its incremental routes and diodes came after that check, and the hand-off
SPEF of the final database gives the net 55.94 fF nominal, which is
sign-off's 65.28 fF with the pin; the flow's timer on the final database
reports the same violation. The routed repair now judges slow at 1.176 of
the nominal capacitance, 5% above sign-off's (d6e6596), which both puts
such pins over the limit before its routes and leaves its setup repair a
margin.

The run was stopped after ``make targets``, with the ECO block's build
unfinished, and run rel-15 builds the frozen block again from the repair
stage on rel-14's routed database (same content stamps up to the route).
