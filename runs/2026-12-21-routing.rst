Routing of the balanced tree
============================

This is the first run of the block through detailed routing. The RTL is that
of e9b0176 (the averager's credit change) and the flow that of 5c2af7d, in
which the flow leaves ``scan_en`` free: ``repair_design`` then buffers its
10,322 loads, which it skipped as a constant net before, and hold repair sees
the scan paths into ``SCD``, which only the shift mode times otherwise. All
stages ran with 8 threads from ``make route``.

Placement and clock tree
------------------------

::

    placed: setup WNS 0.488 ns, TNS 0.0 ns at slow; hold WNS -0.273 ns at fast (ideal clocks)
    placed: 64557 cells, 1133857 um2 of cells
    cts balance: 154 branches, target 3.948 ns, ungated branch at 3.359 ns
    cts before repair: setup WNS -0.826 ns, TNS -5.6 ns at slow; hold WNS -0.487 ns at slow, -0.473 ns at fast
    cts hold repair: 1601 cells, 26144 um2, 1.98% of 1323086 um2 of cells
    cts after legalisation: setup WNS 0.120 ns, TNS 0.0 ns at slow; hold WNS 0.162 ns at slow, 0.029 ns at fast
    cts slow: register latency 3.494 to 3.927 ns, mean 3.691, skew 0.433 ns; SRAM offset 2.011 to 2.353 ns

The hold cells now include the scan paths and still take under 2% of the
cell area.

Global route
------------

Global routing on Metal2 to TopMetal1 left no overflow on any layer::

    Metal2          217315        123717           56.93%             0 /  0 /  0
    Metal3          412642        214703           52.03%             0 /  0 /  0
    Metal4          537752         89494           16.64%             0 /  0 /  0
    Metal5          683756        100115           14.64%             0 /  0 /  0
    TopMetal1         117901          8637            7.33%             0 /  0 /  0
    groute: setup WNS -0.532 ns, TNS -16.4 ns at slow; hold WNS -0.141 ns at slow, -0.146 ns at fast

The failing setup paths on global-route parasitics are the interpolator's
first vertical stage (``ages`` and ``v_mirror_3`` into ``v_far`` and
``v_near``, -0.31 to -0.40 ns) and the fetch planner's address sum
(``issue_address``, ``issue_high_next``, -0.32 to -0.34 ns).

Detailed route
--------------

The first detailed route fell from 15,078 violations to 37 in four rounds and
then stayed at 32 for about ten more. Every one of them lay over the averager
store, the 64x64 macro at the middle of the east edge
(``6_route_drc.rpt-10.rpt``)::

    violation type: Short
        srcs: net:_24880_ net:VSS
        bbox = (1913.6600, 773.4950) - (1913.8600, 791.8450) on Layer Metal4
    violation type: Metal Spacing
        srcs: inst:u_avg.u_store.u_macro net:net15073
        bbox = (1913.0100, 733.3200) - (1913.1800, 769.1650) on Layer Metal4

The macro's own obstructions on Metal4 leave gaps between its upright supply
pins, and the router ran signal wires there. We stopped the run and blocked
Metal2 to Metal4 over every SRAM but a 2 um strip along its pin edge
(741e211). The second detailed route then fell to 24 violations in five
rounds and to 1 after about twenty, but some rounds took over 15 minutes in
the tiles around the store's pin edge, and the whole route took 96 minutes.
``check_antennas`` then found 119 nets over the limit::

    [INFO ANT-0002] Found 119 net violations.
    [INFO ANT-0001] Found 127 pin violations.

The first antenna round ran ``detailed_placement`` after ``repair_antennas``.
That moved cells away from their wires, and the router started again from
218,174 violations. We stopped it there, which lost the routed database,
because the stage wrote it only at its end. The stage now writes
``6_1_droute.odb`` right after the router, and the antenna rounds place the
diodes without a detailed placement.

To finish this pass in the session, the third route ran without the
blockages (``GROUTE_MACRO_BLOCKAGE`` 0), with the router held to six rounds
(``ROUTE_ITERATIONS`` 6) and no antenna rounds (``ROUTE_ANTENNA_ROUNDS`` 0),
so that every class of violation reaches sign-off. Its figures follow.

The cause is the floorplan. The store stands across the east half at the
core's middle with its 200 pins on its north edge, under the averager's
logic and the prediction pins, so its pin escapes, the averager's nets and
every net that crosses the east half between the north-east and south-east
ways meet there, and over the macro only TopMetal1 runs north to south. The
next floorplan gives the store's pin edge more room or moves the store out
of the crossing.
