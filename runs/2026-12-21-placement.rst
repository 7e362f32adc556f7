Placement of the first RTL
==========================

The first synthesis of the whole RTL with ``LANES`` 6 gave 45,358 cells
without buffers, ties and macros (811,039 um2), and 54,053 with them. With
scan flops the standard cells take about 1.03 mm2, so the outline at 56%
starting utilisation and 1.5:1 came to 2240 x 1497 um of core, against about
1980 x 1320 um in the plan, which assumed 31,000 cells. ``LANES`` is already
at the bottom of its range: at 8 lanes the interpolator alone grows by about
4,400 cells.

Run place-1 (commit c130825 with the cache unit as committed in ee2cf3f, ``make place``, 8 threads) reached::

    placed: setup WNS -2.955 ns, TNS -196.5 ns at slow; hold WNS -0.256 ns at fast (ideal clocks)

The failing endpoints, grouped by start and end unit, were 88 in the
interpolator's vertical filter, 68 from the probe's compare into the miss
unit, 64 inside the probe, 38 in the list builder, 32 from the command input
into the error counter and 26 in the fetch planner's row address. The worst:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
     - cause
   * - ``u_list_build.stream`` to ``lt_wr_data[14]``
     - -2.955
     - the scale multiply and the entry assembly in one cycle
   * - ``u_interp.h2_fy[0]`` to ``g_lane[4].u_lane.v_far[21]``
     - -1.338
     - the phase select fanned out to every lane in front of the vertical sum
   * - ``u_fetch_plan.issue_y[2]`` to ``issue_address[25]``
     - -1.146
     - row address multiply and base add in one cycle
   * - ``u_cmd_in.cmd_error_inc[1]`` to ``u_desc_regs.cmd_errors[25]``
     - -0.681
     - a 32-bit saturating add with its clock-gate enable, which synthesis
       built as a ripple chain
   * - ``u_cache_probe.fifo_head[0]`` to ``fifo_read[2]``
     - -0.580
     - tag compare, ways-in-use search over 32 queue entries, victim choice
       and replay in one cycle

Each unit was then restructured without changing the behaviour at the block's
ports: the list builder registers its operands and the product; the counters
add their registered increment in two 16-bit halves; the interpolator
decodes the vertical phase a stage early inside each lane; the planner adds
the stride a row pair at a time with a registered carry; the probe gathers the
ways in use during the tag read and registers the miss hand-off. Latency
rose by one cycle in the list builder's division and in the counters, and by
none elsewhere. After each change the bench passed all twelve runs from
random starts, with the figures unchanged at 251 and 229 cycles.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - setup WNS (ns)
     - setup TNS (ns)
     - failing endpoints
   * - place-1
     - c130825 (cache of ee2cf3f)
     - -2.955
     - -196.5
     - 317
   * - place-2
     - fd0f028
     - -2.520
     - -144.1
     -
   * - place-3, front end fixed
     - ea28379
     - -1.684
     - -80.4
     -
   * - place-4, all units fixed
     - d8b2a92
     - +0.341
     - 0.0
     - 0

The worst path of place-4 is the interpolator's first vertical adder at
+0.341 ns, then the data macros' clock-to-output into the E2 registers at
about +0.5 ns. Hold at the fast corner is -0.254 ns with ideal clocks; the
clock tree and hold repair are not part of these runs.

Two side results. ``CLOCK_PERIOD`` 6.5 instead of 8.47 for ABC's delay
target gave exactly the same netlist and placement, so the target does not
steer this ABC script. And the cell count at d8b2a92 is 49,098 without
buffers, ties and macros (856,430 um2) and 58,151 with them. Most of the
difference is tie cells that hold the reset pin of flip-flops without a
reset, one for each flip-flop, since the kit has no flip-flop without a reset
pin.
