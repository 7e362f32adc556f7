A second chip point for the timing models
=========================================

The record *Timing models over the input and clock slews* left the
models' tables tested at one chip point only: ``make views-flat-chip``,
the specification's port driver through 50 fF on each data input, 50 fF
on each output and 0.15 ns at the clock ports. There the clock and data
slews are both small, and the sum of their two effects, which the
constraint tables assume, was read near their axes. Run views-heavy-1
adds a second point with both slews larger at once. Excerpts are in
``runs/excerpts/views-heavy-1.txt``.

The run
-------

``make views-flat-chip-heavy`` and ``make views-flat-chip-heavy-eco``
(``flow/views_flat.tcl`` with ``VF_BOUNDARY=chip_heavy``, commit 515cd0f)
time both sides, the flat netlist with the view's SPEF and the model in a
wrapper, with each data input driven by ``sg13g2_buf_2`` through 200 fF,
150 fF on each output and a slew of 0.25 ns at ``clk`` and ``hclk``. The
comparison and its tolerance (20 ps or 2% of the path) are those of
``make views-flat``. The views are those that run rel-7 built (commit
9f539bc) on its databases, which are release 1.1's to the byte.

At that driver and load the data slew at the block's pins on the model
side is 0.51 to 0.94 ns at slow and 0.21 to 0.37 ns at fast (OpenSTA, the
209 data inputs, rise and fall), so at slow part of it lies beyond the
tables' last data slew of 0.8 ns and is read by extrapolation from the
last two points; the clock slew lies between the table points 0.1 and
0.3 ns.

Results
-------

Both blocks pass at both modes and all three corners, with no port check
outside the tolerance (681 checks a corner in ``func``, 678 in
``shift``). Model less flat, positive where the model is optimistic:

.. list-table::
   :header-rows: 1

   * - block
     - most optimistic
     - most pessimistic
   * - frozen
     - +0.011 ns (``func`` slow, input setup, ``cmd_data[42]``)
     - -0.014 ns (``func`` slow, output setup, ``scan_out[0]``)
   * - ECO
     - +0.008 ns (``func`` slow, input setup, ``m_axi_arready``)
     - -0.013 ns (``func`` slow, output setup, ``scan_out[5]``)

The optimistic side is larger than at the first chip point (6 ps), most
at slow, where the data slew is extrapolated; it stays within the 20 ps of
the comparison. An unknown boundary name stops the session with an error
(excerpt). Each target took about two minutes.

What this does not show
-----------------------

Two chip points and the point at slews of 0 are compared; the tables are
not compared at other slews and loads, and no chip-level run has read the
models. The hand-off notes say so (*How far the timing models go*).
