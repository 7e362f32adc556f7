Timing models with their boundary figures
=========================================

The record *Timing models against the flat block* (run views-flat-1) found
the models of ``write_timing_model`` optimistic at the block's boundary, at
every mode and corner of both blocks: the inputs' setup and hold
constraints by up to 0.261 ns, and the hold of ``ahb_hreadyout`` by up to
1.679 ns. This change adds the figures that the model writer leaves out,
and run views-flat-2 compares the new models with the flat block in the
same way. Excerpts are in ``runs/excerpts/views-flat-2.txt``.

What changed
------------

Two causes, each fixed where the models are written (``make views``):

- Input constraints without derates. ``write_timing_model`` sets the SDC's
  derates aside while it writes. ``flow/model_boundary.tcl`` times every
  data input again, in an OpenROAD session of the same one corner, from the
  mode's model SDC without its port budgets: for each clock, every input
  launched at that clock's edge with an input delay of 0 (paths between the
  two clocks false), and for each edge and check the worst of
  arrival - capture clock latency + setup time, or capture clock latency -
  arrival + hold time, over the endpoints, with the mode's derates: the
  model writer's figure as a chip that derates by 5% should see it.
- One clock-to-output arc an output. The same session times the shortest
  and the longest path from each clock to each output without derates, as
  the model's arcs are, at the SDC's 10 fF output load.
  ``flow/model_boundary.py`` writes the view with the derated constraints,
  and a ``_min`` view with the same constraints and each clock-to-output
  table moved down so that it gives the shortest path where a timer reads
  it: at 10 fF and the pin's own capacitance (``capacitance`` of the
  model's output pin, 1.1 to 16.4 fF over the 169 outputs), which OpenSTA
  adds to the load. A chip reads the view with ``read_liberty -max`` and the
  ``_min`` view with ``read_liberty -min``.

``flow/model_boundary.py`` fails, writing nothing, when an arc of the model
has no figure or a figure no arc, when a derated constraint is under the
model's own by over 1 ps, when a shortest path is longer than the longest,
or when a table read at that load is under the longest path by over 5 ps;
``make views-boundary-fault`` shows it failing on a copy of the figures with
cmd_valid's rising hold figure removed, one shortest path made 1 ns longer
than its longest and one longest path made 0.1 ns longer. ``flow/check_views.py`` holds each
``_min`` view to its corner, to its view's arcs with none longer, and to
the corner order, and ``make views-check-fault`` shows it failing on a fast
``_min`` view that carries the slow ``_min`` view's arcs.

Tries on the way:

- The inputs timed with ``-rise_through`` on the port mixed the edges; the
  figures come from ``-rise_from`` and ``-fall_from``. Without a full
  timing update ahead of the filtered searches a session took 25 minutes;
  with ``sta::find_timing -full_update`` it takes about 2.5.
- The first ``_min`` views moved each table by the longest path less the
  shortest. views-flat then passed, with output hold 4 to 14 ps optimistic
  (13 ps on ``scan_out[0]`` at slow), about the figure by which output setup
  was pessimistic. A look at ``scan_out[0]`` in both sessions showed why:
  the flat hold arrival, 4.0093 ns, is the shortest path (4.22035 ns, fall)
  with the 0.95 derate to the picosecond, and the model's, 4.0228 ns, is
  the table read at 10 fF and the pin's capacitance, where it lies above
  the longest path. So the table is now moved by its own value at that
  load less the shortest path. Read at 10 fF alone, the tables were up to
  8 ps under the longest path (``pred_data[29]``, slow), which a first
  version of the new check caught before the pin's capacitance was
  added.

The views-flat comparison reads the ``_min`` view for its min analysis on
the model side. Both of its sessions now take the ``func`` SDC's false path
of hold from ``rst_n``, which the models have no constraint for; run
views-flat-1 had compared that hold with no model figure.

Figures
-------

``make views`` on the final databases of run rel-3, where the derates
raise the constraints, the tables lie above the longest path where a timer
reads them, and the ``_min`` tables are moved down (ns; ``func`` mode with
391 setup and 390 hold constraints; ``shift`` gives the same ranges within
1 ps over its 388 of each):

.. list-table::
   :header-rows: 1

   * - figure
     - frozen, fast
     - frozen, slow
     - ECO, fast
     - ECO, slow
   * - setup constraints raised
     - +0.022 to +0.116
     - +0.050 to +0.261
     - +0.018 to +0.106
     - +0.043 to +0.238
   * - hold constraints raised
     - +0.021 to +0.095
     - +0.047 to +0.210
     - +0.019 to +0.091
     - +0.044 to +0.202
   * - tables above the longest path at 10 fF and pin capacitance
     - +0.005 to +0.007
     - +0.011 to +0.018
     - +0.005 to +0.007
     - +0.011 to +0.018
   * - ``_min`` tables moved down, largest (``ahb_hreadyout``)
     - 0.926
     - 2.367
     - 0.844
     - 2.162

``make views-flat`` and ``make views-flat-eco`` (model slack less flat
slack; positive means the model is optimistic), both modes:

.. list-table::
   :header-rows: 1

   * - check
     - frozen, fast
     - frozen, slow
     - ECO, fast
     - ECO, slow
   * - input setup
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - input hold
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - output setup
     - -0.007 to -0.005
     - -0.018 to -0.012
     - -0.007 to -0.005
     - -0.019 to -0.012
   * - output hold
     - 0.000
     - 0.000
     - 0.000
     - 0.000

Every mode and corner passes on both blocks: 681 port checks in ``func``
and 678 in ``shift``, none outside 20 ps or 2% of the path (views-flat-1:
about 535 outside at each). Output setup stays 5 to 19 ps pessimistic, by
as much as the model writer's tables lie above the longest path; the views
keep those tables as written. ``make views-flat-fault`` still names
``pred_data[0]`` (+0.204 ns) on the fast model with its arcs cut by
0.2 ns.

What this does not cover
------------------------

The comparison holds the boundary conditions of views-flat: no input slew
and 10 fF on each output. At other slews and loads the models rest on the
tables of the model writer, and the ``_min`` tables are the longest path's
tables moved by one figure, taken at 10 fF. No chip-level run has read the
models.
