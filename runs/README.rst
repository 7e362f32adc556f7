Runs
====

One row for each run that reached a stage of the flow or decided something.
Slack is at the slow corner (1.08 V, 125 C) with 5% derate and the
specification's uncertainty, from placement parasitics with ideal clocks
unless the stage says otherwise; hold is at the fast corner. Area is the
standard-cell area after the stage, without macros. DRC is the detailed
router's own count of violations.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells, area (um2)
     - record
   * - place-1
     - c130825 (cache of ee2cf3f)
     - placement
     - -2.955
     - -196.5
     - -0.256
     - not run
     - not run
     - 62,933, 1,107,310
     - *Placement of the first RTL*
   * - cts-trial
     - c130825 (cache of ee2cf3f)
     - clock-tree trial with hold repair
     - -3.310 (propagated clocks)
     - 
     - +0.041 slow, 0.000 fast
     - not run
     - not run
     - hold cells 1.30% of 1,260,400
     - *Clock-tree trial for the SRAM input hold*
   * - place-2
     - fd0f028
     - placement
     - -2.520
     - -144.1
     - -0.253
     - not run
     - not run
     - 63,539, 1,117,409
     - *Placement of the first RTL*
   * - place-3
     - ea28379
     - placement
     - -1.684
     - -80.4
     - -0.264
     - not run
     - not run
     - 62,755, 1,116,838
     - *Placement of the first RTL*
   * - place-4
     - d8b2a92
     - placement
     - +0.341
     - 0.0
     - -0.254
     - not run
     - not run
     - 63,014, 1,119,403
     - *Placement of the first RTL*
   * - groute-1
     - b55de9b (RTL of d8b2a92)
     - clock tree with repair, global route
     - -0.824 (global route, propagated clocks; -0.478 after the tree)
     - -84.9 (-0.8 after the tree)
     - -0.161 fast, -0.199 slow (+0.031 and +0.161 after the tree)
     - 0
     - not run
     - 69,840, 1,333,949, hold cells 3.97%
     - *Clock tree and global route of place-4*
   * - cts-2
     - e9b0176 (RTL and flow; the place-4 netlist placed again)
     - clock tree with balanced branches and repair
     - -0.202 (propagated clocks, after legalisation)
     - -0.2
     - +0.036 fast, +0.177 slow
     - not run
     - not run
     - hold cells 2.24% of 1,311,726
     - *Clock branches balanced*
   * - place-5
     - 5c2af7d
     - placement
     - +0.488
     - 0.0
     - -0.273
     - not run
     - not run
     - 64,557, 1,133,857
     - *Routing of the balanced tree*
   * - cts-3
     - 5c2af7d
     - clock tree with balanced branches and repair
     - +0.120 (propagated clocks)
     - 0.0
     - +0.029 fast, +0.162 slow
     - not run
     - not run
     - hold cells 1.98% of 1,323,086
     - *Routing of the balanced tree*
   * - route-1
     - 5c2af7d
     - global route, detailed route (stopped)
     - -0.532 (global route)
     - -16.4 (global route)
     - -0.146 fast, -0.141 slow (global route)
     - 0
     - 32, not converging (stopped after about 15 rounds)
     - 
     - *Routing of the balanced tree*
   * - route-2
     - 741e211
     - global route with blockages over the SRAMs, detailed route (lost in the antenna round)
     - -0.532 (global route)
     - -16.4 (global route)
     - -0.146 fast, -0.141 slow (global route)
     - 0
     - 1 after about twenty rounds (96 minutes); 218,174 after the antenna round's placement, stopped
     - 
     - *Routing of the balanced tree*
   * - route-3
     - 4ebaa17 (RTL of e9b0176)
     - global and detailed route (six rounds, no antenna round), final database, GDS, full sign-off
     - met at every mode and corner (sign-off, extracted)
     - 0.0
     - -0.081 fast, -0.339 slow (sign-off; 144 endpoints, scan paths)
     - 0
     - 40 (router); 19,414 minimum-area faults in sign-off from dropped patches
     - hold cells 1.98%
     - *Routing of the balanced tree*
   * - repair-1
     - 4dbea65 (on route-3)
     - repair on the routed database with the sign-off SPEF, incremental route (eight rounds), final database, GDS
     - met at every mode and corner (sign-off, extracted); +0.424 flow's nominal extraction
     - 0.0
     - met at every mode and corner (sign-off slack 36 of 36)
     - 
     - 32 (router)
     - 107 cells new or resized, 214 nets routed again
     - *Routing of the balanced tree*
   * - fp1
     - 2160bc3
     - floorplan with the averager store upright at the east edge, placement, clock tree with the SRAM lead and the leaf-ordered chains, global and detailed route (64 rounds, antenna rounds)
     - +0.120 (clock tree); -0.655 (global route)
     - 0.0 (clock tree); -19.9 (global route)
     - +0.042 fast, +0.186 slow (clock tree); -0.124 fast, -0.158 slow (global route)
     - 0
     - 0 after seven rounds (22 minutes); 0 after two antenna rounds, 0 antenna nets
     - 64,618 cells placed, 1,134,953; hold cells 1.40%
     - *The averager store turned upright*
   * - fp1-r1
     - edd5908 (on fp1's route)
     - repair on the routed database, final database, GDS, full sign-off
     - +0.265 (sign-off, every mode and corner)
     - 0.0
     - +0.055 (sign-off, every mode and corner)
     - 0
     - 0 (router); sign-off routing, DRC, LVS and antenna pass
     - SIGNOFF FAIL, 27 pass: electrical (8 pins, 164 unbuffered ports), clocks (9 pins over 150 ps at typical)
     - *Repair of the routed upright-store block*
   * - fp1-r2
     - 9f81448 (on fp1's route)
     - repair with buffers at the failing macro pins, drivers and clock pins, full sign-off with --record
     - +0.265 (sign-off)
     - 0.0
     - +0.055 (sign-off)
     - 0
     - 0 (router); sign-off routing, DRC, LVS and antenna pass
     - SIGNOFF FAIL, 28 pass: electrical (164 unbuffered ports); make targets: SRAM lead 1.338 ns at slow, under 1.55
     - *Repair of the routed upright-store block*
   * - fp1-r3
     - e725eca (on fp1's route), judged at 35ac802
     - repair with port buffers and the lead trimmed on the routed wires (3 delay buffers out), final database, GDS, make signoff
     - +0.298 (flow's nominal extraction)
     - 0.0
     - +0.009 fast, +0.156 slow (flow's nominal extraction)
     - 0
     - 0 (router), 0 antenna nets
     - 200 cells new or resized, 397 nets routed again
     - *Repair of the routed upright-store block*
   * - eco-1
     - 35ac802 with the work tree's ECO scripts (trial)
     - kit update by ECO on fp1-r3: swap, extraction with the updated rules, repair, incremental route, antenna round, final database; sign-off with --record
     - +0.050 (sign-off)
     - 0.0
     - +0.015 (sign-off)
     - 
     - 0 (router); no GDS, so DRC and LVS not run
     - SIGNOFF FAIL, 26 pass: electrical (8 SRAM outputs over 64 fF), drc, lvs, frozen logic (tool); hold cells 1.21%, kept 100%
     - *Kit update by ECO on the signed-off block*
   * - eco-2
     - 49d9b1c
     - ECO with buffers at pins over their limits on the updated wires, final database, GDS, views; sign-off with --record
     - +0.079 (sign-off)
     - 0.0
     - +0.016 (sign-off)
     - 
     - 0 (router), 0 antenna nets; sign-off DRC and LVS pass
     - SIGNOFF OPEN, 29 pass, open: frozen logic (tool); hold cells 1.21%, kept 100%, 643 cells added
     - *Kit update by ECO on the signed-off block*
   * - rel-1
     - 193e712 (clean clone, empty build folder)
     - one make signoff with SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1: both levels to GDS and views, sign-off with --record and --release on each, own checks
     - frozen +0.260, ECO +0.079 (sign-off)
     - 0.0
     - frozen +0.059, ECO +0.016 (sign-off)
     - 
     - 0 (router) on both; sign-off DRC and LVS pass on both
     - frozen: SIGNOFF PASS (29), release SIGNOFF PASS (30); ECO: SIGNOFF OPEN (29, open: frozen logic, tool), release SIGNOFF FAIL (30 pass, frozen logic); figures as fp1-r3 and eco-2
     - *One make signoff from a clean checkout (rel-1)*
   * - rel-2
     - 04b1f7e (clean clone, empty build folder)
     - one make signoff with SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1 after the new lead measurement, evict sweep and abstract antenna figures
     - frozen +0.260, ECO +0.079 (sign-off)
     - 0.0
     - frozen +0.059, ECO +0.016 (sign-off)
     - 
     - 0 (router) on both; sign-off DRC and LVS pass on both
     - frozen: SIGNOFF PASS (29), release SIGNOFF PASS (30); ECO: SIGNOFF OPEN (29, open: frozen logic, tool), release SIGNOFF FAIL (30 pass, frozen logic); databases byte for byte those of a rebuild of b85b12e
     - *One make signoff after release 1.0 (rel-2)*
   * - views-flat-1
     - 19653a7 on the views of rel-2
     - ``make views-flat`` and ``make views-flat-eco``: every data port's setup and hold slack on the timing models against the flat netlist with SPEF, both modes, three corners
     - not run
     - not run
     - not run
     - 
     - not run
     - models optimistic at the boundary: inputs up to +0.261 ns (slow), output hold up to +1.679 ns (``ahb_hreadyout``, slow); output setup within 19 ps; check FAIL on both blocks, views unchanged
     - *Timing models against the flat block*
   * - decks-1
     - b8d42b2 on the GDS of rel-2
     - ``make drc-full``, ``make antenna-kit``, ``make antenna-strict`` on both blocks
     - not run
     - not run
     - not run
     - 
     - kit's DRC with the extra rules: 0 markers in the block's own layout on both (7,694 inside the kit's SRAM macros)
     - kit's antenna deck 0 markers on both; stricter reading 6 nets at 200.3 to 216.9 on both (FAIL), databases unchanged
     - *The kit's full decks on rel-2*
   * - rel-3
     - d3a3e68 (layout) and 4bafb23 (views, sign-off), clean clone, empty build folder, replaced machine
     - ``make gds`` and ``make eco``, then one make signoff with SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1, whose layout step found every layout stage unchanged
     - frozen +0.260, ECO +0.079 (sign-off)
     - 0.0
     - frozen +0.059, ECO +0.016 (sign-off)
     - 
     - 0 (router) on both; sign-off DRC and LVS pass on both
     - frozen: SIGNOFF PASS (29), release SIGNOFF PASS (30); ECO: SIGNOFF OPEN (29, open: frozen logic, tool), release SIGNOFF FAIL (30 pass, frozen logic); ``runs/signoff.csv`` unchanged
     - *One make signoff on a replaced machine (rel-3)*
   * - views-flat-2
     - f0383d9 on the databases of rel-3
     - ``make views``, ``make views-eco`` with the boundary figures and ``_min`` views, then ``make views-flat`` and ``make views-flat-eco``
     - not run
     - not run
     - not run
     - 
     - not run
     - both blocks, both modes, three corners: pass (0 of 681 and 678 port checks outside 20 ps); inputs and output hold 0.000 ns, output setup -0.019 to -0.005 ns (model pessimistic)
     - *Timing models with their boundary figures*
   * - chip-antenna-1
     - 5910e7f on the abstracts of views-flat-2 (databases of rel-3)
     - ``make views-chip-antenna`` on both blocks and ``make views-chip-antenna-fault``: one chip net at a time into the abstract, routed, ``check_antennas``
     - not run
     - not run
     - not run
     - 
     - not run
     - 4 of 4 cases pass on both blocks: the check reads the pins' gate and diode areas but not their own metal (frozen: 7 inputs over 200 on their own metal summed over layers, ECO: none)
     - *A chip-level antenna check with the abstract*
   * - margin-1
     - f92bccf, less its two message lines, on a copy of rel-3's build folder (trial)
     - ``make repair``, final database and GDS, ``make eco``, then ``make antenna-strict`` on both GDS files
     - +0.295 (flow's nominal extraction; was +0.298)
     - 0.0
     - +0.009 (flow's nominal extraction; unchanged)
     - 
     - 0 (router), 0 antenna nets on both
     - 23 pins within 5% of the limit with their own metal (worst 215.68), 23 diodes on 18 nets in one round, then 0 (worst 189.44); ECO: no diode; stricter antenna deck 0 markers on both (was 52 on 6 nets)
     - *Diodes for the metal of a gate's own pin*
   * - rel-4
     - f92bccf (clean clone; the frozen stages to the detailed route from rel-3, stamps unchanged)
     - one make signoff with SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1: the repair with the margin step, final database, GDS, the ECO block, views, sign-off of both levels; then ``make antenna-kit`` and ``make antenna-strict`` on both GDS files (release 1.1)
     - frozen +0.260, ECO +0.040 (sign-off)
     - 0.0
     - frozen +0.059, ECO +0.018 (sign-off)
     - 
     - 0 (router) on both; sign-off DRC and LVS pass on both
     - frozen: SIGNOFF PASS (29), release SIGNOFF PASS (30); ECO: SIGNOFF OPEN (29, open: frozen logic, tool), release SIGNOFF FAIL (30 pass, frozen logic); 24 diodes more in the frozen block, none added by the ECO; both antenna decks 0 markers on both blocks
     - *Release 1.1 with the margin diodes (rel-4)*
   * - rel-5
     - 4c6ec87 (clean clone, empty build folder, replaced machine)
     - one make signoff with SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1, everything rebuilt from committed files; then the kit's decks on both GDS files
     - frozen +0.260, ECO +0.040 (sign-off)
     - 0.0
     - frozen +0.059, ECO +0.018 (sign-off)
     - 
     - 0 (router) on both; sign-off DRC and LVS pass on both
     - frozen: SIGNOFF PASS (29), release SIGNOFF PASS (30); ECO: SIGNOFF OPEN (29, open: frozen logic, tool), release SIGNOFF FAIL (30 pass, frozen logic); runs/signoff.csv unchanged by --record, every figure as rel-4; make drc-full (extra rules included) 0 markers in the block's own layout on both GDS files, 7,694 inside the kit's SRAMs; both antenna decks 0 markers on both
     - *Release 1.1 rebuilt on a replaced machine (rel-5)*
   * - chip-route-1
     - 2809b5c on the abstracts of rel-4
     - ``make views-chip-route`` on both blocks and ``make views-chip-route-fault``: a chip port facing each of the 380 signal pins, 100.8 um out, all nets routed
     - not run
     - not run
     - not run
     - 
     - 0 (router) on both chips
     - pass on both blocks: 380 nets routed, 0 chip ports off their track; the fault case stops at GRT-0080 and fails
     - *A chip with the abstract inside*
   * - views-slew-1
     - bdd5e53 on the databases of rel-5
     - ``make views-flat-chip`` on the views of release 1.1; ``make views``, ``make views-eco`` with input constraints at four input slews; ``make views-flat-chip``, ``make views-flat`` and their ECO runs; ``make views-boundary-fault``
     - not run
     - not run
     - not run
     - 
     - not run
     - before: views-flat-chip (clock ports at slew 0) FAIL on both blocks at every mode and corner (input setup up to +0.090 ns optimistic at slow, 390 of 681 port checks outside 20 ps); after: views-flat-chip and views-flat pass on both blocks, both modes, three corners (0 outside; inputs within 3 ps at the chip boundary)
     - *Timing models over the input and clock slews*
   * - views-slew-2
     - 3837415 on the databases of rel-5
     - a clock slew of 0.15 ns timed by hand on the views of views-slew-1 (frozen, func, slow); ``make views``, ``make views-eco`` with tables over the clock and data slews; ``make views-flat-chip`` (now with 0.15 ns at the clock ports), ``make views-flat`` and their ECO runs; ``make views-boundary-fault``, ``make views-flat-fault``
     - not run
     - not run
     - not run
     - 
     - not run
     - before: input hold up to +0.086 ns and output setup up to +0.073 ns optimistic, 460 of 681 port checks outside 20 ps; after: views-flat-chip and views-flat pass on both blocks, both modes, three corners (0 outside; within 6 ps optimistic, 17 ps pessimistic); both fault targets fail as they must
     - *Timing models over the input and clock slews*
   * - rel-6
     - bdd5e53 (clean clone, empty build folder); views of bbc03c2 on its databases
     - one make signoff with SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1, everything rebuilt from committed files; then ``make views``, ``make views-eco`` of bbc03c2 and the views comparisons
     - frozen +0.260, ECO +0.040 (sign-off)
     - 0.0
     - frozen +0.059, ECO +0.018 (sign-off)
     - 
     - 0 (router) on both; sign-off DRC and LVS pass on both
     - frozen: SIGNOFF PASS (29), release SIGNOFF PASS (30); ECO: SIGNOFF OPEN (29, open: frozen logic, tool), release SIGNOFF FAIL (30 pass, frozen logic); netlists and DEF of both blocks identical to rel-5's, runs/signoff.csv unchanged by --record; views of bbc03c2 on these databases: views-flat-chip and views-flat pass on both blocks, both modes, three corners (those of bdd5e53 fail views-flat-chip: input hold up to +0.086 ns optimistic at slow)
     - *Release 1.1 rebuilt with the slew-table views (rel-6)*
   * - rel-7
     - 9f539bc (clean clone, empty build folder, replaced machine)
     - one make signoff with SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1, the first with the slew-table views inside it
     - frozen +0.260, ECO +0.040 (sign-off)
     - 0.0
     - frozen +0.059, ECO +0.018 (sign-off)
     - 
     - 0 (router) on both; frozen sign-off DRC and LVS pass; ECO DRC and LVS stopped on the missing GDS
     - frozen: SIGNOFF PASS (29), release SIGNOFF PASS (30), databases identical to rel-6's; ECO step FAIL: views-eco's own make built the ECO stages a second time beside the ECO make (-j3 in flow/signoff.sh of 3837415), one repair session stopped, no ECO GDS; ECO sign-off SIGNOFF FAIL (drc, lvs; frozen logic open, the same 15,562 changes); layout step 4,842 s with the views; fixed in 515cd0f
     - *A make signoff with the slew-table views (rel-7)*
   * - views-heavy-1
     - 515cd0f on the databases and views of rel-7
     - ``make views-flat-chip-heavy`` and ``make views-flat-chip-heavy-eco`` (sg13g2_buf_2 through 200 fF on each data input, 150 fF on each output, 0.25 ns at the clock ports)
     - not run
     - not run
     - not run
     - 
     - not run
     - pass on both blocks, both modes, three corners, 0 of 681 (678 in shift) port checks outside 20 ps; within 11 ps optimistic (input setup at slow, where data slews up to 0.94 ns are extrapolated) and 14 ps pessimistic
     - *A second chip point for the timing models*
   * - rel-8
     - 515cd0f (clean clone, empty build folder, machine of rel-7)
     - one make signoff with SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1, the ECO block's views in a second make after it; then the six views comparisons
     - frozen +0.260, ECO +0.040 (sign-off)
     - 0.0
     - frozen +0.059, ECO +0.018 (sign-off)
     - 
     - 0 (router) on both; sign-off DRC and LVS pass on both
     - frozen: SIGNOFF PASS (29), release SIGNOFF PASS (30); ECO: SIGNOFF OPEN (29, open: frozen logic, tool, the same 15,562 changes), release SIGNOFF FAIL (30 pass, frozen logic); databases identical to rel-4 to rel-7, runs/signoff.csv unchanged by --record; 2 h 25 min in all, layout step 4,411 s; views-flat, views-flat-chip and views-flat-chip-heavy pass on both blocks
     - *Release 1.1 rebuilt by one make signoff with the slew-table views (rel-8)*
   * - views-threads-1
     - c7bc8ff with VIEWS_THREADS and the model ordering (the commit that records this run), on the databases of rel-8
     - ``make -j3 views`` and ``make views-block`` of the ECO block with VIEWS_THREADS=4, each block alone, in a folder of their own; then the final step again with the ordering; ``make views-boundary-fault``
     - not run
     - not run
     - not run
     - 
     - not run
     - ECO views equal to rel-8's (eight threads) to the byte, SPEF dates aside; frozen block's functional models first differed in the order of hresetn's two clocks' timing groups, and equal to rel-8's once flow/model_boundary.py puts each pin's groups in order; 1,327 s and 1,354 s a block
     - *Fewer threads for the views, and the timing models in one order*
   * - rel-9
     - 9736fd3 (clean clone, empty build folder, machine of rel-7 and rel-8)
     - one make signoff with SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1, views at four threads a session
     - frozen +0.260, ECO +0.040 (sign-off)
     - 0.0
     - frozen +0.059, ECO +0.018 (sign-off)
     - 
     - 0 (router) on both; sign-off DRC and LVS pass on both
     - frozen: SIGNOFF PASS (29), release SIGNOFF PASS (30); ECO: SIGNOFF OPEN (29, open: frozen logic, tool, the same 15,562 changes), release SIGNOFF FAIL (30 pass, frozen logic); databases identical to rel-4 to rel-8 and views to rel-8's (SPEF dates aside), runs/signoff.csv unchanged by --record; 2 h 50 min on a slower-running machine (stages untouched by the change 20 to 40% slower than in rel-8)
     - *Release 1.1 rebuilt by one make signoff with four-thread views (rel-9)*
   * - rel-10
     - 865c3d6 (clean clone, empty build folder, replaced machine)
     - one make signoff with SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1, the ECO views after the frozen release run
     - frozen +0.260, ECO +0.040 (sign-off)
     - 0.0
     - frozen +0.059, ECO +0.018 (sign-off)
     - 
     - 0 (router) on both; sign-off DRC and LVS pass on both
     - frozen: SIGNOFF PASS (29), release SIGNOFF PASS (30); ECO: SIGNOFF OPEN (29, open: frozen logic, tool, the same 15,562 changes), release SIGNOFF FAIL (30 pass, frozen logic); databases identical to rel-4 to rel-9, runs/signoff.csv unchanged by --record; 2 h 10 min; load average at most 13.0 while the ECO views ran (23 to 26 in rel-9), peak 19.9 for three minutes with the ECO build beside the frozen sign-off run
     - *Release 1.1 rebuilt with the frozen release run ahead of the ECO views (rel-10)*
   * - rel-11
     - acdd072 (clean clone, empty build folder, the machine of rel-10)
     - one make signoff with SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1; views compared file by file with rel-10's
     - frozen +0.260, ECO +0.040 (sign-off)
     - 0.0
     - frozen +0.059, ECO +0.018 (sign-off)
     - 
     - 0 (router) on both; sign-off DRC and LVS pass on both
     - frozen: SIGNOFF PASS (29), release SIGNOFF PASS (30); ECO: SIGNOFF OPEN (29, open: frozen logic, tool, the same 15,562 changes), release SIGNOFF FAIL (30 pass, frozen logic); databases identical to rel-4 to rel-10, views of both blocks identical to rel-10's but for the SPEF *DATE lines, runs/signoff.csv unchanged by --record; 2 h 14 min; load peak 20.7 for about three minutes with the ECO build beside the frozen sign-off run
     - *Release 1.1 rebuilt once more on the same machine, views compared (rel-11)*
   * - centre-1
     - RTL of 59d7fbc (worktree)
     - placement, clock tree with repair, global route
     - +0.363 (placement); +0.138 (clock tree); -0.752 (global route)
     - 0.0; 0.0; -21.7
     - -0.286 fast (placement); +0.036 fast, +0.197 slow (clock tree); -0.078 fast, -0.214 slow (global route)
     - 0
     - not run
     - 65,944, 1,165,356 (placement); hold cells 1.49% at the clock tree
     - *The AVS centre positions and the vertical filter's timing*
   * - centre-2
     - RTL of 59d7fbc with the select copies (worktree, 4 threads)
     - placement
     - +0.433
     - 0.0
     - -0.286
     - not run
     - not run
     - 66,110, 1,167,673
     - *The AVS centre positions and the vertical filter's timing*
   * - centre-3
     - lanes of 16dd3e2, register path of release 1.1 (worktree, 4 threads)
     - placement
     - +0.666
     - 0.0
     - -0.284
     - not run
     - not run
     - 66,102, 1,165,754
     - *The AVS centre positions and the vertical filter's timing*
   * - rel-12
     - 7056e5c (clean clone, empty build folder)
     - make signoff, stopped in the clock-tree stage
     - +0.234 (placement)
     - 0.0
     - -0.284
     - not run
     - not run
     - 65,986, 1,166,590
     - *The AVS centre positions and the vertical filter's timing*; stopped because its commit lacked the bench that the new RTL needs
   * - rel-13
     - dc8fd38 (clean clone, empty build folder)
     - make signoff, stopped in the clock-tree stage
     - +0.234 (placement)
     - 0.0
     - -0.284
     - not run
     - not run
     - 65,986, 1,166,590
     - stopped because its bench had 16 runs, which sign-off's design check rejects (at most 12); the 12-run bench changes ``design.json``, a synthesis input
   * - rel-14
     - fdb2f58 (clean clone, empty build folder)
     - make signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1, stopped after the frozen block's sign-off and targets
     - +0.234 (placement); +0.184 (clock tree); -0.693 (global route); -0.539 routed, +0.007 after repair; +0.191 (sign-off)
     - 0.0; 0.0; -21.0; -10.9 routed; 0.0
     - +0.035 fast (clock tree); -0.008 fast (global route); +0.032 fast, +0.172 slow (sign-off)
     - 0
     - 0 (router); sign-off DRC and LVS pass
     - 71,530 placed, 1,358,002; hold cells 1.80%; frozen SIGNOFF FAIL (28 pass, failed: electrical, A_DOUT[51] of the averager store 65.28 fF at slow, limit 64); targets pass with the size miss pending
     - *The new layout of the mended RTL (rel-14)*
   * - rel-15
     - d6e6596 (clean clone, build folder copied from rel-14)
     - make signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1 from the routed repair on (stages up to the route unchanged)
     - -0.724 routed, +0.006 after repair (slow at 1.176 of nominal); +0.280 final (nominal); +0.309 (sign-off)
     - 0.0
     - +0.032 fast, +0.172 slow (sign-off)
     - 0
     - 0 (router); sign-off DRC and LVS pass
     - 71,535 placed, 1,358,138; hold cells 1.80%; frozen SIGNOFF PASS (29); targets pass with the size miss pending; scan 8 of 8; frozen release run SIGNOFF PASS (30); ECO (signoff run without --record beside the script): SIGNOFF FAIL (26 pass) on electrical (A_ADDR[8] slew 0.601 of 0.595 ns, A_DOUT[37] 64.42 of 64 fF at slow), routing and DRC (3 TopMetal1 spacing, TM1.b) and record (release 1.1's ECO rows), frozen logic open (tool, 16,107 changes), slack 36 of 36; ECO check 5 of 5 (0 banned, 99.99% kept, hold cells 1.30%)
     - *The mended RTL signed off after the repair's capacitance margin (rel-15)*
   * - rel-16
     - a0e5bb7, then 7ad3e28 and cd58e8d (clean clone, build folder copied from rel-15)
     - make signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1 (frozen block up to date; ECO repair stopped in its second spacing round), then make signoff SIGNOFF_LEVELS=eco with the same arguments: ECO from its repair on, views, sign-off, release run
     - ECO: -0.411 after swap, +0.070 after repair (slow at 1.176 of nominal); +0.331 final (nominal); +0.116 (sign-off)
     - 0.0
     - ECO: +0.013 fast final; +0.018 fast, +0.163 slow (sign-off)
     - 0
     - 0 (router); TopMetal1 spacing: 3 pairs after the route, 0 after two rounds; sign-off routing, DRC and LVS pass
     - ECO: 71,991 placed, 1,359,436; hold cells 1.30%; 5,845 swapped, 11 resized, 456 new; SIGNOFF OPEN (29 pass, frozen logic open on the tool's row, 16,107 changes); targets-eco 5 of 5 (99.98% kept); scan 8 of 8; frozen block: SIGNOFF PASS (29) and release run SIGNOFF PASS (30) again on rel-15's database
     - *The ECO block of the mended RTL rebuilt with a capacitance margin and a TopMetal1 spacing check (rel-16)*

The bench and check runs that decided something have records of their own:
*Hit throughput of the first integration*, *Random power-up state* and *Probe
read differently by Yosys and Verilator*.
