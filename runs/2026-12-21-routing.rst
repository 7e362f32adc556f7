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

Third route and sign-off
------------------------

The third route (``make route`` at 4ebaa17's settings) fell to 40 violations
in six rounds and stopped there, as set::

    [INFO DRT-0199]   Number of violations = 15078.
    [INFO DRT-0199]   Number of violations = 3040.
    [INFO DRT-0199]   Number of violations = 2625.
    [INFO DRT-0199]   Number of violations = 128.
    [INFO DRT-0199]   Number of violations = 90.
    [INFO DRT-0199]   Number of violations = 40.
    route: 40 router violations, 116 antenna violations after 0 antenna rounds

``make final gds`` then wrote the final database and the GDS (270 cells, the
kit's layouts for every cell and SRAM), and ``signoff run
signoff/avs_fmc.toml`` judged it in full. From its output:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, coverage, mutants, gatesim, equiv, placement, macros, grid, parasitics, corners, power, ir, constrained, exceptions, sdc
     - pass
   * - slack
     - setup met in both modes at every corner; hold -0.339 ns at slow, -0.176 ns at typical, -0.081 ns at fast, 144 endpoints, all scan paths into ``SCD``
   * - routing
     - the router's violations, and 19,414 minimum-area faults on Metal2 to Metal4
   * - lvs
     - 11 of 12: two shorts, both at router violations
   * - antenna
     - 115 nets, worst ratio 251 against 200
   * - electrical
     - slew on 28 SRAM data inputs, capacitance on 9 SRAM data outputs, fanout 16 on two clock buffers
   * - clocks
     - clock-pin slew 160 ps against 150 ps at typical on 4 pins
   * - structure, crossings, rtl
     - configuration: ports that the interface fixes, the crossings and the AHB reset's kind were not listed yet. With them listed (4dbea65, fb71d31) all three pass
   * - drc
     - (second run, extra rules left out) M2.a 1, M2.b 3, TM1.b 2, all at router violations
   * - record
     - the second run (fb71d31's configuration, ``--record``) wrote ``runs/signoff.csv``

The second run judged the same database with the mended configuration and
gave the same figures, with structure, crossings and rtl passing; its DRC is
the one above. In it, mutants stopped before its first run with
``prlimit: failed to execute .../mutants/bench0/test=stress.sh: Text file
busy``, while four other jobs loaded the machine; run again alone
(``--only mutants``), it passed 2 of 2.

The minimum-area faults came from the flow, not the router: the repair
stage ran ``extract_parasitics`` on the database that it then wrote, and
extraction drops the router's patches. The stage now writes the database
untouched when it repairs nothing, and otherwise takes its parasitics from
a session of its own or from the sign-off run's SPEF.

The hold misses are all scan paths, Q to ``SCD`` between neighbours on a
chain, which routing moved after the tree's hold repair. On the sign-off
SPEF the repair on the routed database brought hold to +0.016 ns at slow and
-0.000 ns at fast, and setup to +0.035 ns at slow, before its routing::

    repair before: setup WNS -0.052 ns, TNS -0.1 ns at slow; hold WNS -0.369 ns at slow, -0.099 ns at fast
    repair after repair: setup WNS 0.035 ns, TNS 0.0 ns at slow; hold WNS 0.016 ns at slow, -0.000 ns at fast

Its incremental route (eight rounds) spent most of its 45 minutes in the
same tiles over the averager store and ended at 32 violations; OpenROAD then
stopped with signal 11 after ``write_db``, and the database it had written
was used. ``final.tcl`` read it and reported
``final: setup WNS 0.424 ns, TNS 0.0 ns at slow; hold WNS 0.090 ns at slow,
-0.007 ns at fast (nominal extraction)``. A sign-off run of the groups
parasitics, slack, electrical, clocks, routing and antenna on that database
(run repair-1, ``-D results=`` its folder) gave ``slack`` 36 of 36 items
passed: setup and hold met in both modes at every corner. Its only slack
item that failed was the pending row for hold, which nothing failed under.
Electrical and antenna figures stayed as in route-3. Its DRC and LVS were not
run.
