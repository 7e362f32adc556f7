The AVS centre positions and the vertical filter's timing
=========================================================

The luma positions with both phases odd (e, g, p and r of AVS) are the
rounded mean of the nearest integer sample and the unrounded centre half
sample. The first RTL for them (59d7fbc) kept the lane's two passes and gave
V1 a fourth form of its far partial sum (``8*vg``), with the phase 2 select
of ``vg`` taken as ``v_two || v_centre``. The row buffer keeps the integer
sample of the two newest rows beside ``H`` (256 flip-flops).

Each trial ran in a worktree of its own with ``make place`` or ``make
groute`` at the committed settings (8 threads for centre-1, 4 for centre-2
and centre-3), from the RTL named below.

Run centre-1 (RTL of 59d7fbc) reached::

    placed: setup WNS 0.363 ns, TNS 0.0 ns at slow; hold WNS -0.286 ns at fast (ideal clocks)
    cts after legalisation: setup WNS 0.138 ns, TNS 0.0 ns at slow; hold WNS 0.197 ns at slow, 0.036 ns at fast
    groute: setup WNS -0.752 ns, TNS -21.7 ns at slow; hold WNS -0.214 ns at slow, -0.078 ns at fast

against +0.513 ns placed and -0.655 ns at global route for release 1.1's
netlist (run fp1). Global routing had no overflow (Metal2 63.8%, Metal3
58.8%). The worst placed path ran from ``g_lane[0].u_lane.v_two`` through a
NOR of the two selects with a 0.67 ns slew, a buffer, the ``vg`` mux and
subtractor and the ``(vg << 1) + vh`` adder into ``v_far[19]``, and the
next ones were the same sums from ``v_mirror_3``. A timing query on the
placed database of centre-2 gave the worst slack by register group:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst setup slack (ns)
   * - ``v_far``
     - 0.433
   * - ``h_near``, ``v_near``
     - 0.610, 0.614
   * - ``h_far``
     - 0.699
   * - ``h_value`` (H2)
     - 3.398
   * - row buffer, ``nearest_ages``
     - 3.948, 4.001
   * - ``v_base``
     - 4.139

H2 and the base path of V1 had over 3 ns to spare, so the centre's extra
work moved there: both passes now take the plain phase 2 form, H2 halves
``H`` (exact, since the sum is 16 times the half sample), and V1 adds
``64 * D`` to the base row only. The far sum keeps its three forms, and the
phase 2 select of ``vg`` has one register copy for each half of the mux
(16dd3e2).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - placed setup WNS (ns)
     - worst path
   * - centre-1
     - 59d7fbc
     - +0.363
     - ``v_two`` to ``v_far[19]``
   * - centre-2
     - 59d7fbc with the select copies
     - +0.433
     - ``v_mirror_3`` to ``v_far[22]``
   * - centre-3
     - lanes of 16dd3e2, register path of release 1.1
     - +0.666
     - ``v_mirror_3`` to ``v_far``
   * - rel-12
     - 7056e5c (all four mends)
     - +0.234
     - ``u_list_build.slot[2]`` to ``rank[14]``

In rel-12 the lanes were no longer the worst paths; the list builder's
rank compare, which the mends do not touch, came out 0.28 ns worse than in
fp1 with the new placement. Run rel-12 was stopped in the clock-tree stage,
because its commit did not yet have the bench that the new RTL needs; run
rel-13 builds the same netlist from the later commit.
