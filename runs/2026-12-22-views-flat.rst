Timing models against the flat block
====================================

The hand-off views of both blocks had been checked for their corner order
and their antenna figures, but no run had read a timing model the way a chip
does. This run compares each model with the flat block it was written from,
on the views of run rel-2 (clean clone of 04b1f7e, the databases of release
1.0), with ``make views-flat`` and ``make views-flat-eco`` at 19653a7 on
2026-12-22. Excerpts are in ``runs/excerpts/views-flat-rel-2.txt``.

Method
------

For each mode (``func``, ``shift``) and corner (slow, typ, fast), OpenSTA
(``sta``) times the block twice with the same boundary: the netlist of the
views with the kit's Liberty and the view's SPEF of that corner, and the
Liberty model alone as one cell in a wrapper with the block's ports
(``flow/views_flat.tcl``). Both sides have propagated clocks, the mode's 5%
derates, input and output delays of 0 relative to the clocks that the model
relates each port to, no input slew (the models are written without a
driving cell) and the mode's 10 fF on each output. For every data port
(341 of 382 in ``func``; the rest are clocks, test controls and unconnected
inputs) the worst setup and hold slack through it is written on both sides,
and ``flow/views_flat.py`` compares them. A difference over 20 ps, or over
2% of the path's own delay, fails the port.

The first try had ideal clocks on the model side. OpenSTA then takes the
model's clock-tree path (``max_clock_tree_path``, 1.509 ns at fast) out of
its arcs, as a chip does before its own tree is built, and every port
differed by 0.3 to 1.6 ns. A look at ``pred_data[0]`` and ``cmd_data[0]``
in both sessions (report_checks with the clock expanded) showed the model's
arcs equal to the flat paths once the clocks are propagated on both sides
(``pred_data[0]``: 1.627 ns in the model, 1.621 ns flat at fast), so the
check propagates them.

Figures
-------

Model slack less flat slack; positive means the model is optimistic. The
``shift`` mode gives the same ranges as ``func``.

.. list-table::
   :header-rows: 1

   * - check
     - frozen, fast
     - frozen, slow
     - ECO, fast
     - ECO, slow
   * - input setup
     - +0.022 to +0.116
     - +0.050 to +0.261
     - +0.019 to +0.106
     - +0.043 to +0.238
   * - input hold
     - +0.023 to +0.095
     - +0.051 to +0.206
     - +0.019 to +0.090
     - +0.044 to +0.197
   * - output setup
     - -0.007 to -0.005
     - -0.018 to -0.012
     - -0.007 to -0.005
     - -0.019 to -0.012
   * - output hold, ``ahb_hreadyout``
     - +0.656
     - +1.679
     - +0.575
     - +1.459
   * - output hold, ``cmd_ready``
     - +0.212
     - +0.523
     - +0.205
     - +0.489
   * - output hold, every other output
     - +0.018 to +0.063
     - +0.034 to +0.117
     - +0.018 to +0.063
     - +0.033 to +0.102

``make views-flat`` and ``make views-flat-eco`` fail at every mode and
corner (about 535 of 681 port checks outside the tolerance each).

Causes
------

- Inputs: the model's setup and hold constraints are the corner's delays
  without the derates of the SDC that it was written from. The flat block
  derates its clock tree and input path by 5%, so the model is optimistic by
  about 5% of clock latency plus input path: 1.3 to 1.4 ns of latency on
  ``clk`` at fast, 0.3 to 0.4 ns on ``hclk``, hence the larger figures on
  the ``clk`` ports.
- Outputs, setup: the chip derates the model's clock-to-output arcs like any
  cell, and they agree with the flat paths within 19 ps (the model slightly
  pessimistic).
- Outputs, hold: a model has one clock-to-output arc per output, the
  longest path, and OpenSTA uses it for the early arrival too. OpenSTA
  ignores a second arc marked ``min_delay_arc`` (tried on a copy of the fast
  model: the hold path of ``ahb_hreadyout`` kept the long arc).
  At fast and without derates, the shortest path to ``ahb_hreadyout``
  starts at ``u_ahb_regs.phase[5]`` and arrives 0.681 ns after the clock
  edge at the port, while the model's arc gives 1.372 ns (its falling
  edge); ``cmd_ready`` likewise has paths of different depth. Every other
  output differs by the early derate on its paths.

What follows
------------

The views are not changed. The hand-off notes (*How far the timing models
go*) tell the chip to time the block's boundary with the netlist and SPEF of
the views, or to add the figures above to its margins on those paths. ``make views-flat-fault`` shows the comparison failing on a copy of
the fast model whose ``pred_data[0]`` arcs were cut by 0.2 ns: it names
``pred_data[0]`` as the most optimistic output for setup (+0.204 ns).
