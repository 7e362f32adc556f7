Timing models over the input slew
=================================

The record *Timing models with their boundary figures* left one limit of
the models open: they agreed with the flat block within 20 ps only at the
boundary conditions of ``make views-flat``, an input slew of 0 and 10 fF
on each output. The input constraints were scalars, timed at the input
slew of 0 that the model writer uses, so a chip's driver slew reached the
flat block's input paths but not the models. Run views-slew-1 measured
that, changed the models, and measured again. Excerpts are in
``runs/excerpts/views-slew-1.txt``.

All runs are on the final databases of run rel-5 (release 1.1, clean
clone of 4c6ec87), with the scripts of commit bdd5e53 copied into that
checkout. Sign-off does not judge the views and was not run for this
change; the layouts are unchanged.

A chip's boundary
-----------------

``make views-flat-chip`` (``make views-flat-chip-eco``) is the comparison
of ``make views-flat`` at boundary conditions nearer a chip's: each data
input driven by the specification's port driver, ``sg13g2_buf_4``, through
50 fF of chip wire, and 50 fF on each output. The clock ports keep a slew
of 0 on both sides. The model side reads the kit's Liberty of the corner
for the driving cell only.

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

The change
----------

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

After
-----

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

What this leaves
----------------

The models are now measured at two boundaries: slew 0 with 10 fF, and the
specification's driver through 50 fF with 50 fF loads. A timer reads
between the four slews linearly and beyond 0.8 ns from the last two; other
slews and loads were not compared. The clock ports' slew is 0 on both
sides of both comparisons, so a chip clock slew at ``clk`` or ``hclk`` is
not in the models' constraints or arcs.
