Timing models over the input and clock slews
============================================

The record *Timing models with their boundary figures* left one limit of
the models open: they agreed with the flat block within 20 ps only at the
boundary conditions of ``make views-flat``, an input slew of 0 and 10 fF
on each output. The input constraints were scalars, timed at the input
slew of 0 that the model writer uses, so a chip's driver slew reached the
flat block's input paths but not the models. Run views-slew-1 measured
that, changed the models, and measured again; run views-slew-2 did the
same for the slew at the clock ports. Excerpts are in
``runs/excerpts/views-slew-1.txt`` and ``runs/excerpts/views-slew-2.txt``.

All runs are on the final databases of run rel-5 (release 1.1, clean
clone of 4c6ec87), with the scripts of commit bdd5e53 (views-slew-1) and
3837415 (views-slew-2) copied into that checkout. Sign-off does not judge the views and was not run for this
change; the layouts are unchanged.

A chip's boundary (views-slew-1)
--------------------------------

``make views-flat-chip`` (``make views-flat-chip-eco``) is the comparison
of ``make views-flat`` at boundary conditions nearer a chip's: each data
input driven by the specification's port driver, ``sg13g2_buf_4``, through
50 fF of chip wire, and 50 fF on each output. In views-slew-1 the clock
ports kept a slew of 0 on both sides; since views-slew-2 they have
0.15 ns. The model side reads the kit's Liberty of the corner for the
driving cell only.

On the views of release 1.1 it failed at every mode and corner of both
blocks (frozen block, ``func``; ns, model less flat, positive where the
model is optimistic):

.. list-table::
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - output setup
     - output hold
     - port checks outside 20 ps
   * - slow
     - +0.051 to +0.090
     - -0.071 to -0.045
     - -0.018 to -0.012
     - -0.001 to 0.000
     - 390 of 681
   * - typ
     - +0.028 to +0.052
     - -0.041 to -0.026
     - -0.010 to -0.007
     - -0.001 to 0.000
     - 390 of 681
   * - fast
     - +0.015 to +0.026
     - -0.022 to -0.013
     - -0.006 to -0.005
     - -0.001 to 0.000
     - 107 of 681

The ECO block gave the same ranges within 4 ps, the ``shift`` mode the same
within 1 ps. The outputs agree as at 10 fF, since the clock-to-output
tables run over the load. The inputs do not: the driver's slew slows the
first cells inside the block, which the flat block sees and the scalar
constraint does not. Input setup was optimistic by up to 90 ps at slow,
input hold pessimistic by about as much.

The change for the data slew
----------------------------

``flow/model_boundary.tcl`` times every data input's setup and hold at
four input slews, 0, 0.1, 0.3 and 0.8 ns (``VIEWS_INPUT_SLEWS`` in
``flow/views.mk``), with ``set_input_transition`` on the data inputs and
the mode's derates, and writes the four figures of each constraint.
``flow/model_boundary.py`` writes each constraint as a table over the
constrained pin's transition (template ``korat_input_slew``) in place of
the scalar; the figure at 0 is the one the models had, and is still held
to be at least the model writer's own. A figure missing at one slew only
fails it, writing nothing, and ``make views-boundary-fault`` now shows that
too. The four slews take each boundary session from 87 to 110 s (rel-5's
``make views``) to 474 to 553 s (this run, six sessions side by side).

From slew 0 to 0.8 ns the setup constraints rise by 0.260 to 0.357 ns at
slow and by 0.119 to 0.220 ns at fast, and the hold constraints fall by
0.235 to 0.323 ns at slow and by 0.107 to 0.199 ns at fast (frozen block;
``make views`` log, ``func``).

After the data slew
-------------------

``make views`` and ``make views-eco`` passed (views check of both modes,
abstract antenna check). Then, on both blocks, both modes and all three
corners:

- ``make views-flat-chip``: pass, 0 of 681 (``func``) and 678 (``shift``)
  port checks outside the tolerance. Inputs agree within 3 ps (input hold
  up to +0.003 ns at slow on ``m_axi_arready``, the reading between table
  points), outputs as before.
- ``make views-flat``: pass, 0 outside, inputs and output hold to the
  picosecond, output setup -0.019 to -0.005 ns, as in run views-flat-2.

The comparison that failed on the views of release 1.1 is the one that
passes on the new views, so the new check has been seen to fail on
models that lack the slew.

The clock slew (views-slew-2)
-----------------------------

The views of views-slew-1 still held the clock ports at a slew of 0: the
clock-to-output tables ran over the load alone, and the constraints over
the data slew alone. A chip's clock tree delivers ``clk`` and ``hclk``
with a slew of its own, which slows the block's own clock tree, so the
registers' clock arrives later: input setup gets easier, input hold and
output setup harder. Timed by hand, with a ``set_input_transition`` of
0.15 ns on both clock ports added for the one session to
``flow/views_flat.tcl`` of bdd5e53 at its chip boundary (not committed),
on the frozen block at slow in ``func``, the models of views-slew-1 were
up to 86 ps optimistic on input hold (``ahb_hsel``) and 73 ps on output
setup (``ahb_hresp``), and pessimistic by 36 to 77 ps on input setup and
output hold; 460 of 681 port checks were outside 20 ps. Only that mode,
corner and block were timed so.

``flow/model_boundary.tcl`` now also times every input at clock-port slews
of 0.1 and 0.3 ns (``VIEWS_CLOCK_SLEWS``) with the data slew at 0, and the
shortest and longest path to every output at clock slews of 0, 0.1 and
0.3 ns. ``flow/model_boundary.py`` writes each constraint as a table over
the clock pin's transition and the data pin's (template
``korat_constraint``): the figure at clock slew C and data slew S is the
one at (0, S) plus the one at (C, 0) less the one at (0, 0), since the
clock slew moves the capture clock and the data slew the data arrival;
the comparison below is what tests that sum. Each clock-to-output table
becomes one over the clock pin's transition and the load (template
``korat_clock_load``), each row the model writer's row moved by the
longest path at that clock slew less the one at 0, and in the ``_min``
views by the table's value at 10 fF and the pin's capacitance less the
shortest path at that clock slew. ``make views-flat-chip`` holds the
clock ports at 0.15 ns, between the table points.

From clock slew 0 to 0.3 ns, on the frozen block at slow (fast), the
setup constraints fall by 0.072 to 0.130 ns (0.037 to 0.075), the hold
constraints rise by 0.079 to 0.144 ns (0.040 to 0.083), and the longest
clock-to-output paths grow by 0.075 to 0.137 ns (0.039 to 0.079); the
ECO block is within 3 ps of that. A boundary session now takes about 13
minutes with six side by side (784 s at slow in ``func``), and
``make signoff`` runs the views' sessions three at a time.

After both changes, on both blocks, both modes and all three corners:

- ``make views-flat-chip``: pass, 0 of 681 and 678 port checks outside the
  tolerance. The models are within 6 ps on the optimistic side (input
  hold, ``ahb_hwdata[14]`` of the ECO block at slow) and within 17 ps on
  the pessimistic side (output setup, ``scan_out``).
- ``make views-flat``: pass, 0 outside; inputs and output hold to the
  picosecond, output setup 12 to 19 ps pessimistic at slow.
- ``make views-boundary-fault`` (its cases rewritten for the lists of
  figures) and ``make views-flat-fault`` (its cut now reads tables of
  several rows) still fail as they must.

What this leaves
----------------

The models are now measured at two boundaries: slews of 0 with 10 fF, and
the specification's driver through 50 fF with 50 fF loads and a clock
slew of 0.15 ns. A timer reads between the table points linearly and
beyond the last ones (0.8 ns of data slew, 0.3 ns of clock slew) from the
last two; other slews and loads were not compared.
