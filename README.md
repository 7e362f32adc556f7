# Korat-MC

Korat-MC is the field motion compensator of an AVS+ broadcast decoder, top
module `avs_fmc`. It takes 64-bit macroblock commands from the entropy
decoder, builds the AVS field reference lists from descriptors written over
AHB-Lite, fetches reference samples through its own 16 KB four-way cache over a
64-bit AXI4 read master, interpolates them (luma quarter-sample, chroma
eighth-sample), averages bidirectional predictions and sends eight samples a
beat to reconstruction. One instance serves two 1080i streams. It is built on
IHP SG13G2 at 118 MHz with eight SRAM macros.

![ECO block on the updated kit: macros dark grey, standard cells coloured by unit](runs/layout.png)

The picture is the final database of the ECO block of run rel-4 (release
1.1, f92bccf), written by `make picture` on it. The signed-off frozen block
of the same run is `runs/layout_frozen.png`, written by `flow/picture.py`
on its final database in the same way, and the two look
alike, since the ECO moves only swapped and new cells. The eight SRAMs are
dark grey: the four data ways in the corners, the two tags back to back at
the west centre, the list table under them and the averager store upright
against the east edge. Flip-flops are coloured by unit: cache orange,
interpolator teal, shifter light green, fetch planner yellow, averager
blue-violet, vector unit pink, list builder brown, command input blue,
descriptor registers purple, AHB side red-brown. Combinational, repair and
clock cells, which flat synthesis names by number, are grey.

The specification is in `doc/` (start at `doc/index.rst`); the ports,
registers and formats are in the interface page, the kit update in the ECO
page and the hand-off in the integration notes.

## Sign-off state

Release 1.1 is commit 53c3f5f, which records run rel-4 (its message begins
"Release 1.1"); its only layout change against release 1.0 is 24 antenna
diodes in the frozen block (record *Diodes for the metal of a gate's own
pin*), and the ECO block follows from it. Run rel-4 was one `make signoff`
(`SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1`) in a clean clone of f92bccf.
Its build folder held the frozen block's stages up to the detailed route
from run rel-3; their content stamps were unchanged, so make rebuilt the
repair on the routed database (where the new diodes go), the final database
and GDS, the whole ECO block and every view.

Run rel-5 rebuilt release 1.1 from committed files alone: one `make
signoff` with the same arguments in a clean clone of 4c6ec87 with an empty
build folder, on a replaced machine. It gave the same verdicts and figures
(`--record` left `runs/signoff.csv` unchanged; record *Release 1.1 rebuilt
on a replaced machine (rel-5)*). Run rel-6 did the same from a clean clone
of bdd5e53, after the views' changes of runs views-slew-1 and views-slew-2,
with the same verdicts and databases identical to rel-5's to the byte, and
then built the views of bbc03c2 on them (record *Release 1.1 rebuilt with
the slew-table views (rel-6)*). Run rel-7, the first whole `make signoff`
with those views (clean clone of 9f539bc, another replaced machine),
rebuilt and signed off the frozen block again, but its ECO step failed on
two makes building the ECO stages at once, and the ECO block got no GDS
(record *A make signoff with the slew-table views (rel-7)*). Run rel-8,
from a clean clone of the fix (515cd0f) with an empty build folder, gave
release 1.1's verdicts and databases to the byte again in 2 h 25 min,
with the views of both blocks inside it (record *Release 1.1 rebuilt by
one make signoff with the slew-table views (rel-8)*). Run rel-9 did the
same from a clean clone of 9736fd3, whose views' sessions take four
threads each and whose timing models keep each pin's timing groups in one
order: the same verdicts, the databases to the byte and the views equal
to rel-8's, SPEF dates aside, in 2 h 50 min on a machine that ran the
unchanged stages 20 to 40% slower than in rel-8 (record *Release 1.1
rebuilt by one make signoff with four-thread views (rel-9)*). Run rel-10,
from a clean clone of 865c3d6 with an empty build folder on a replaced
machine, ran the ECO block's views after the frozen block's release run:
the same verdicts and databases to the byte in 2 h 10 min (record
*Release 1.1 rebuilt with the frozen release run ahead of the ECO views
(rel-10)*); the six views comparisons passed on its views afterwards. Run
rel-11, from a clean clone of acdd072 (the same flow and sign-off files)
on the same machine, gave the same verdicts and databases again in 2 h
14 min, and the views of both blocks equal to rel-10's file by file, the
SPEF files' `*DATE` lines aside (record *Release 1.1 rebuilt once more
on the same machine, views compared (rel-11)*).

Release 1.0 is commit b85b12e (tagged `v1.0` where it was made; this
checkout holds no tags). Its databases come from run rel-1, one `make
signoff` with the same arguments from a clean clone of 193e712 with an
empty build folder. Runs rel-2 (04b1f7e) and rel-3 (4bafb23, on a replaced
machine, everything rebuilt) built the same databases again with the same
sign-off figures.

- **Frozen block (installed kit): signed off.** In rel-4, `signoff run
  signoff/avs_fmc.toml --record` gave **SIGNOFF PASS** (29 checks), and the
  release run `--release` on the same database gave **SIGNOFF PASS** (30
  checks; the record compared 17 of 17). The project's own checks pass on it:
  `make targets` 11 of 11, the scan flush 8 of 8 chains, the four-state
  check, the views check of both modes, and the kit's antenna deck and its
  stricter reading (`make antenna-kit`, `make antenna-strict`: 0 markers).
- **ECO block (updated kit): not signed off.** `signoff run
  signoff/avs_fmc_eco.toml --record` gave **SIGNOFF OPEN**: 29 checks pass,
  DRC, LVS, timing and electrical among them, and the one open item is
  `[frozen]` logic on its `tool:` row in `signoff/pending`. The release run
  gave **SIGNOFF FAIL** on that same item (30 checks pass), since a release
  allows nothing open. The project's own checks pass on it: `make
  targets-eco` 5 of 5 (0 banned instances, 100% kept), the scan flush 8 of 8
  chains, the views check and both antenna decks. The ECO block is handed off
  as the best routed database of the kit update, and it is not signed off.

The `[frozen]` logic item reads the frozen block's final database with the
updated Liberty, which has no model of the five banned cells, so every start
instance of a banned cell and the nets on it read as removed (15,562
changes). It was tried again after rel-1 with signoff 1.6d (same result), and
with the start given as the frozen block's DEF, which the tool could not read
(ODB-0167 on a via rule). After the tool's closing notes were corrected it was
tried once more on the rel-2 databases, with the same 15,562 changes, and
again on 2026-12-22, six times on 2026-12-23 (alone on the rel-2
databases, in the ECO block's sign-off runs of rel-3 and rel-5, each on
a replaced machine, and of rel-4 and rel-6, and alone on the rel-5
databases), thirty-two times on 2026-12-24 (in the ECO block's sign-off runs of
rel-7, rel-8, rel-9 and rel-10, on replaced machines, and of rel-11, alone
on the rel-8 databases, twice alone on the rel-9 databases, once alone
on the rel-10 databases and twenty-three times alone on the rel-11 databases) and seven times on 2026-12-25
(alone on the rel-11 databases) after the tool asked for every `tool:` row to be tried again: the same version, the same 15,562 changes each time
(`runs/excerpts/rel-2-frozen-logic-retry.txt`). A start given as a
netlist, which the tool takes for the logic item, would leave out the pins,
pin order and outline that the same `[frozen]` table must keep, so it is
no way out for this table.
Giving sign-off the banned cells' Liberty back would
let a banned instance pass, so that was not done. `make targets-eco` and
sign-off `equiv` (the ECO netlist against the frozen netlist with the same
swaps) stand in for the item. See the run records *One make signoff from a
clean checkout (rel-1)*, *One make signoff after release 1.0 (rel-2)*,
*One make signoff on a replaced machine (rel-3)*, *Release 1.1 with the
margin diodes (rel-4)*, *Release 1.1 rebuilt on a replaced machine
(rel-5)* and *Release 1.1 rebuilt with the slew-table views (rel-6)*.

## Release 1.1: diodes for the metal of a gate's own pin

The kit's antenna deck, read so that a diffusion protects a gate only from
the layer that joins it (`make antenna-strict`), had found six nets of both
blocks over the ratio of 200 (216.9 at most), which sign-off and OpenROAD
passed: OpenROAD's check leaves out the metal of the gate's own pin, an
SRAM's wiring from its pin to the gate or a cell's Metal1 pin. After the
antenna rounds of the routed repair and of the ECO, `flow/antenna_margin.tcl`
now adds that metal, from the kit's LEF, to OpenROAD's cumulative ratio on
each unprotected layer and puts a diode beside every gate pin within 5% of
the limit (`ANTENNA_PIN_MARGIN`). Its reading named the same six gates
as the deck, within 1.2 of its figures. On the frozen block it put 23 diodes
on 18 nets in one round, and the antenna round after it one more; the ECO
found no pin within the margin. Both antenna decks now find 0 markers on
both blocks, and the worst pin with its own metal is at 189.4. Sign-off
figures of the frozen block moved by under 2 ps. The ECO block's worst
setup slack at slow went from +0.079 to +0.040 ns, now on the path into the
list builder's clock gate (+0.084 in rel-3), as its incremental route of
the swapped cells' nets came out a little different (record *Release 1.1
with the margin diodes (rel-4)*).

## Changes after release 1.0 that leave the layout alone

These change no input of a layout stage, so the databases they were run on
are those of release 1.0 (runs rel-2 and rel-3):

- The SRAM clock lead of `make targets` and `make targets-eco` is measured
  with OpenSTA's own arrivals, one corner a session, and not through the
  sign-off tool's `::clock_arrival` procedures. Both ways give the same
  figures.
- The bench's evict case holds the queue head at every delay from 14 to 25
  cycles, so mutant 27 is caught at four delays and not at one swept value,
  and a probe monitor in the project's own simulations fails the run when
  the held-head scenario stops happening (`make sim-monitor-fault`).
- The LEF abstract carries the antenna figures of every signal pin, checked
  by `make views` (`make views-antenna-fault`).
- `SCAN_LEAF_REACH` is a stamped flow setting, and the specification gives
  the command input's rate as one word every two cycles, as the RTL does.
- Two own checks on the released views and layouts, run on the databases
  of rel-2 and recorded in *Timing models against the flat block* and *The
  kit's full decks on rel-2*: `make views-flat` compares every port's slack
  on the timing models with the flat block, and `make drc-full`,
  `make antenna-kit` and `make antenna-strict` run the kit's own decks on
  the GDS. Both found weak points: the models' is fixed by the next item,
  and the stricter antenna reading's by release 1.1 (above).
- The timing models carry the boundary figures that `write_timing_model`
  leaves out (`flow/model_boundary.tcl`, `flow/model_boundary.py`): the
  inputs' setup and hold constraints with the mode's derates, and a `_min`
  view of each model with the shortest clock-to-output paths for hold. `make
  views-flat` now passes on both blocks at both modes and all three corners
  (run views-flat-2, record *Timing models with their boundary figures*),
  where it had found the models up to 0.261 ns (inputs) and 1.679 ns
  (`ahb_hreadyout` hold) optimistic.
- `make views-chip-antenna` tries the abstract in a chip-level antenna
  check: one chip input routed into a block pin, and OpenROAD's
  `check_antennas` (run chip-antenna-1, record *A chip-level antenna check
  with the abstract*). The check reads the pins' gate and diode areas but
  not their own metal; see *What is open*.
- `make views-chip-route` puts the abstract in a chip 100.8 um larger on
  each side and routes every one of its 380 signal pins from a port on the
  facing die edge with OpenROAD's global and detailed routers, on the
  block's own track grid (0.48 um in x, 0.42 um in y). On both blocks of
  rel-4 all 380 nets routed with 0 router violations and 0 ports off their
  track; `make views-chip-route-fault`, on an abstract whose `cmd_valid`
  stands on `cmd_ready`'s place, fails (run chip-route-1, 4c6ec87, record
  *A chip with the abstract inside*).
- After release 1.1, on the databases of rel-5: the timing models' input
  constraints are tables over the clock and data slews (0, 0.1 and 0.3 ns
  at the clock pin, 0, 0.1, 0.3 and 0.8 ns at the data pin), and their
  clock-to-output arcs tables over the clock slew and the load, in place
  of figures at slews of 0. `make views-flat-chip`, the models against
  the flat block with the specification's driver through 50 fF on each
  input, 50 fF on each output and 0.15 ns at the clock ports, had found
  the scalar models of release 1.1 up to 90 ps optimistic on input setup
  at slow (without the clock slew, run views-slew-1, bdd5e53), and models
  with the data-slew tables alone up to 86 ps optimistic on input hold at
  slow with it (timed by hand). With both tables it passes on both blocks
  at both modes and all three corners (within 6 ps optimistic, 17 ps
  pessimistic), and `make views-flat` still passes (run views-slew-2,
  3837415; record *Timing models over the input and clock slews*). The
  hand-off views are those that `make views` builds from this commit on;
  the layouts and sign-off verdicts are release 1.1's.
- `make views-flat-chip-heavy` (and `-eco`) compares the models with the
  flat block at a second chip point with both slews larger at once:
  `sg13g2_buf_2` through 200 fF on each data input (0.51 to 0.94 ns at
  the block's pins at slow, partly beyond the tables' last point), 150 fF
  on each output and 0.25 ns at the clock ports. On the views of run rel-7
  (release 1.1's databases) it passes on both blocks, both modes and all
  three corners, within 11 ps optimistic and 14 ps pessimistic (run
  views-heavy-1, 515cd0f; record *A second chip point for the timing
  models*).

## Targets and measured results

Figures name the commit and the run; the runs are listed in `runs/README.rst`.
The figures are those of run rel-4 (release 1.1, built from f92bccf); run
rel-5 (4c6ec87, everything rebuilt on a replaced machine) gave every one of
them again, and so did runs rel-6 (bdd5e53), rel-8 (515cd0f, on
another replaced machine), rel-9 (9736fd3, the same machine), rel-10
(865c3d6, a replaced machine) and rel-11 (acdd072, rel-10's machine), each
from a clean clone with an empty build folder; rel-7 (9f539bc) gave those of the frozen block and, without a
GDS, every ECO figure but DRC and LVS. Runs
rel-1, rel-2 and rel-3 (release 1.0) gave those of the earlier runs fp1-r3
and eco-2, which the records of those runs give; where a figure moved in
rel-4, the release 1.0 figure follows it in brackets.
Slack is the worst over register, input and output paths, from sign-off's extraction (the
kit's nominal rules, capacitance x1.12 at slow and x0.88 at fast) with 5% OCV.

| target | required | frozen block (rel-4, f92bccf) | ECO block (rel-4, f92bccf) | state |
|---|---|---|---|---|
| core clock, setup | 8.47 ns, WNS >= 0 | func: +0.260 slow, +1.604 typ (1.605), +2.296 fast; shift: +0.260, +3.509, +5.262 ns | func: +0.040 slow (+0.079), +1.818 typ (+1.820), +2.276 fast (+2.275); shift: +0.441 (+0.395), +3.636 (+3.613), +5.358 (+5.344) ns | met |
| hold | >= 0 at every corner | func: +0.204 slow, +0.116 typ, +0.059 fast; shift: +0.204, +0.116, +0.059 ns | func: +0.111 slow (+0.112), +0.080 typ, +0.018 fast (+0.016); shift: the same | met |
| AHB clock, scan shift | 10 ns, 40 ns | timed in both modes, met (sign-off `slack` 36 of 36) | met (`slack` 36 of 36) | met |
| uncertainty, port budgets | 3% setup, 50 ps hold; 3.4, 4.6, 5.0 ns | as specified (sign-off `sdc` 21 of 21, `constrained` 19 of 19) | met (`sdc` 21 of 21, `constrained` 19 of 19) | met |
| sustained throughput | at most 280 cycles a macroblock | 251 | same RTL | met in simulation |
| bidirectional hit throughput | at most 230 cycles | 229 | same RTL | met in simulation, one cycle to spare |
| hit latency, vector latency | at most 4 and 6 cycles | 4 and 6, held by RTL assertions in every run | same RTL | met in simulation |
| size (planned, corrected at freeze) | 48,963 logic cells +-3% | 48,963 (58,008 synthesised, 855,650 um2; `LANES` 6) | same netlist | met |
| outline | die <= 3,508,100 um2, 56% start, 1.5:1 | die 2285.88 x 1534.68 um = 3,508,094 um2, 55.90%, 1.489:1 | kept (`[frozen]` outline) | met |
| layers | Metal1 to TopMetal1 | nothing above TopMetal1 | same | met |
| routing, DRC, LVS | clean | router 0; sign-off routing 6 of 6, DRC 0 markers (590 rules, the kit's extra rules left out as at a release), LVS 12 of 12. The kit's full DRC with its extra rules: 0 markers in the block's own layout on release 1.1's GDS as rebuilt by rel-5 (4c6ec87), 7,694 inside the kit's SRAM macros; the same on release 1.0's (decks-1, b8d42b2) | router 0; sign-off routing 6 of 6, DRC 3 of 3, LVS 12 of 12; kit's full DRC: as for the frozen block (rel-5) | met |
| antennas | none | 0 nets (sign-off `antenna`); the kit's antenna deck and its stricter reading 0 markers each on rel-4's GDS and again on rel-5's (release 1.0: 0, and 6 nets at 200.3 to 216.9 under the stricter reading) | the same | met |
| slew, capacitance, fanout | Liberty's limits, fanout 8 | 0 pins over at every corner (worst slew 0.581 of 0.595 ns on an SRAM input); a buffer at every port | 0 pins over (electrical 19 of 19; worst slew 0.581 ns) | met |
| clock slew | 150 ps at typical | 94.8 ps worst of 10,311 clock pins | 105.4 ps worst (105.7) | met |
| hold cells | under 8% of cell area (plan: 3% frozen, 6% ECO) | 1.40% (1,129 cells) | 1.21% (1,762 cells; 1,763) | met |
| SRAM clock lead | 1.55 to 2.05 ns slow, 0.60 to 1.10 ns fast | 1.588 ns slow (1.589), 0.732 ns fast | 1.592 ns slow (1.593), 0.733 ns fast | met |
| static IR drop | 3% a rail | VDD 0.082%, VSS 0.060% at the assumed 450 feed points a net | 0.087% worst rail | met |
| power | reported | 75.0 mW at typical on the workload | 76.7 mW | reported |
| scan | 8 chains flushed | 8 of 8 chains pass on the final netlist | 8 of 8 chains pass on the ECO netlist | met |
| kit update | banned cells 0, >= 90% of instances kept | not applicable | 0 banned instances; 64,346 of 64,346 unbanned frozen instances keep master, origin and orientation (100%; 64,322 in release 1.0, before the 24 diodes); 5,447 swapped (1,129 delay gates to `sg13g2_buf_2`, 4,318 `sg13g2_inv_1` to `sg13g2_inv_2`), 643 added | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (`--record`); release run SIGNOFF PASS, 30 checks | SIGNOFF OPEN, 29 checks pass, open: `[frozen]` logic, a tool fault in `signoff/pending`; release run SIGNOFF FAIL on that item, 30 pass | frozen: signed off and released; ECO: not signed off (tool's row) |

The mutant check catches 28 of 30 drawn mutants and 16 of 20 in control
logic. The six survivors, four that change no output and two that need a
counter to saturate at 2^32 - 1, are explained in `tb/README.rst`. The hit
figure has one cycle of margin. The workload and hit figures are from the
Verilator bench with the plan's memory model (20 cycles to the first beat),
not from silicon.

## What changed to close the frozen block

The first full route (route-3) failed on routing, DRC, LVS, antennas, hold,
slew, capacitance and clock slew. The causes and fixes are in the run records
*The averager store turned upright* and *Repair of the routed upright-store
block*:

- The averager store stood across the east half. It now stands upright (R270)
  against the east edge, and detailed routing reaches 0 violations in seven
  rounds (22 minutes) at the router's own limit, with 0 antenna nets after two
  antenna rounds.
- Metal1 to Metal4 are blocked over every SRAM but its pin strip, from the
  power-grid stage on.
- Cells on one macro's nets that the placer put behind the macro move in
  front of its pin edge, and nets between macros get a buffer at each macro.
  The repair on the routed database buffers any macro pin, driver or clock
  pin still over its limit, and puts a buffer at every port.
- The scan chains are restitched in clock-leaf order after the tree (hops
  across leaves 8,095 to 3,127), and hold is repaired at both corners on the
  routed database. Hold cells fell from 1.98% to 1.40%.
- Clock nets over a fanout of 8 are split after the tree.
- The SRAM clock lead is now a designed value (specification, *SRAM clock
  lead*). It is built to 1.75 ns at slow in the clock-tree stage and trimmed
  on the routed wires in the repair stage.

The repair stage's OpenROAD crash after `write_db` in repair-1 did not recur.
The crash seen in this pass came from `sta::max_fanout_violation_count` and is
avoided. Every stage of the signed-off database ended with exit status 0.

## What is open

- The ECO block is not signed off: its `[frozen]` logic item, a fault of the
  tool, stands in `signoff/pending` with a reason that starts with `tool:`,
  and its release run fails on it (see *Sign-off state*). Everything else
  that sign-off judges passes on the ECO block.
- The repair on the routed database places the port buffers and trims the
  SRAM clock lead after routing. Both belong earlier, in placement and in the
  clock-tree stage, and moving them needs another route. The lead at slow is
  1.588 ns, 0.04 ns inside its range; `make sram-window` puts the window that
  the SRAM paths allow at 1.301 to 2.088 ns (slow) and 0.581 to 1.546 ns
  (fast) on the frozen block of release 1.1.
- Weak points found on the way, not fixed:
  - The flow stages take the register mean of the port budgets and of the
    lead build from the procedures that the constraints source from the
    sign-off tool (`::clock_arrival`). The project's own lead check no
    longer does (see *Changes after release 1.0*).
  - The probe monitor of the bench reads internal names of the RTL, so it
    runs only in the project's own simulations, not in sign-off's gate-level
    and mutant runs, which keep the twelve evict passes without the count.
  - The margin diodes of release 1.1 rest on the project's own reading of
    a pin's own metal from the kit's LEF (`flow/antenna_margin.tcl`), which
    came within 1.2 of the stricter deck on the six gates it was compared
    on; the deck itself (`make antenna-strict`) is the judge, and it runs
    outside `make signoff` and CI, about 20 minutes a block.
  - OpenROAD's chip-level antenna check does not count the metal that the
    abstract gives on a pin's own net (`ANTENNAPARTIALMETALAREA`). On seven
    inputs of the frozen block that metal, summed over its layers, is over
    200 times the gate area (303 on `ahb_hwdata[8]`; none on the ECO
    block), though the kit's deck passes the nets in the block's layout.
    The hand-off notes advise a diode beside each of the block's inputs on
    the chip side.
  - The timing models agree with the flat block within 20 ps at three sets
    of boundary conditions only: those of `make views-flat` (no input
    slew, 10 fF on each output; output setup 5 to 19 ps pessimistic, the
    rest to the picosecond), those of `make views-flat-chip`
    (`sg13g2_buf_4` through 50 fF on each input, 50 fF on each output,
    0.15 ns at the clock ports; within 6 ps optimistic) and those of
    `make views-flat-chip-heavy` (`sg13g2_buf_2` through 200 fF, data
    slews up to 0.94 ns at slow, 150 fF on each output, 0.25 ns at the
    clock ports; within 11 ps optimistic, run views-heavy-1). Other slews
    and loads rest on the models' tables, a constraint at a clock and a
    data slew together is the sum of the two effects, tested at the two
    chip points, and no chip-level run has read the models.
    The first whole `make signoff` with these views (run rel-7, 9f539bc)
    built and signed off the frozen block with them (layout step with
    views 4,842 s), but its ECO step failed: `views-eco`'s own make built
    the ECO stages a second time beside the ECO make, and the ECO block
    got no GDS (record *A make signoff with the slew-table views
    (rel-7)*). Commit 515cd0f runs the two one after the other, and run
    rel-8 of that commit passed every step but the ECO block's release
    run (the tool's row) in 2 h 25 min. Its views' OpenROAD sessions ran
    three at a time with eight threads each, 24 threads on 15 cores; they
    now take `VIEWS_THREADS` (4) each, and the views of both blocks
    written at four threads were rel-8's to the byte once
    `flow/model_boundary.py` put each pin's timing groups in one order
    (run views-threads-1, record *Fewer threads for the views, and the
    timing models in one order*). In run rel-9 of that change the cores
    were still oversubscribed while the ECO block's views ran beside the
    frozen block's release run (load average up to 26 for a few minutes),
    since the sign-off command runs its own tools side by side. Commit
    865c3d6 starts the ECO views only after that release run; in its run
    rel-10 the load average stayed at or under 13.0 while the ECO views
    ran, and its peak, 19.9 for about three minutes, came with the ECO
    block's build beside the frozen sign-off run, as in rel-9 (16 to 19)
    and rel-11 (20.7), which is left as it is (record *Release 1.1 rebuilt with the frozen
    release run ahead of the ECO views (rel-10)*).
- Not run: IR drop beyond the static check, any chip-level timing with the
  views, and a chip with the abstract beside other blocks, pads or a chip
  power grid. A chip with the abstract alone was tried: its 380 signal pins
  routed from the die edges (`make views-chip-route`), and its antenna
  figures one net at a time (`make views-chip-antenna`); the chip's supply
  nets were not joined to the block's pins. The kit's extra DRC rules, which sign-off leaves out at this
  size, ran by `make drc-full` on both blocks of release 1.0 (decks-1) and
  of release 1.1 as rebuilt by run rel-5: no marker in the block's own
  layout. They run outside `make signoff` and CI (about three hours a
  block on one core).

## RTL freeze

The RTL is frozen at e9b0176, with `LANES` 6. The outline frozen with it is a
core of 2263.20 x 1512.00 um and a die of 2285.88 x 1534.68 um
(3,508,094 um2), taken by the floorplan as fixed figures. An RTL change needs
a reason from a report, a review or a failing test.

## Building

The project needs the tools installed on its machine: OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with pytest, the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`, the OpenROAD flow platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`, and the `signoff` command, which is the
project's sign-off. The Debian package `rumur` runs the Murphi models.

The test command, which CI runs through `.ci/run`, is `make ci`. It passed
9 of 9 at 27cb0df, whose layout-stage inputs are those of runs rel-4 to
rel-11, run locally from a fresh clone with an empty build folder and an
empty HOME (493 s, on 2026-12-25). CI does not build the views or the ECO
block.

| command | what it does |
|---|---|
| `make ci` | model tests; every run of the bench and the probe monitor's fault case; `signoff run --only lock,design,bench,coverage,mutants`; the flow through placement; the four-state reset check on the netlist and its fault case; the floorplan and scan check; `signoff run --early` on the placed database |
| `make sim TEST=workload` | one run of the top-level bench in Verilator |
| `make sim-all SEED=2` | every run of the bench, from a random power-up state, with the probe monitor of the sets run |
| `make sim-monitor-fault` | the sets run at a hold delay of 19 cycles alone, which the probe monitor must fail |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make place` | synthesis, floorplan, power grid and placement into `build/avs_fmc/` |
| `make cts_trial` | the clock-tree trial on the placed database |
| `make cts groute` | the clock tree with setup and hold repair, then global routing |
| `make route repair final gds` | detailed routing, repair on the routed database, final database, GDS |
| `make views` | hand-off views: LEF, netlists, SPEF, Liberty models of both modes at three corners (each with a `_min` view for hold), SDC of both modes |
| `make eco views-eco` | the kit update by ECO on the frozen final database, into `build/avs_fmc_eco/`, and its views |
| `make signoff` | both levels: the frozen block to GDS and its views, `signoff run signoff/avs_fmc.toml`, the scan flush, the four-state check and `make targets`; the ECO block (built meanwhile), `signoff run signoff/avs_fmc_eco.toml`, its scan flush and `make targets-eco`. `SIGNOFF_ARGS=--record` goes to both sign-off runs, and `SIGNOFF_RELEASE=1` adds a `--release` run on each level's database after it (the command takes the two only in separate runs) |
| `make views-check` | the corner order of the frozen block's timing models and the antenna figures of its abstract (also run by `make views` and `make views-eco`) |
| `make views-antenna-fault` | the abstract's antenna check on a copy without the gate area of `cmd_valid`, which must fail |
| `make views-check-fault`, `make views-boundary-fault` | the views check on a fast model with the slow arcs and on a fast `_min` view with the slow arcs, and the model's boundary figures with one missing and one shortest path made longer than the longest, with one figure too few for the input slews, and a raw model whose `hresetn` timing groups do not stand together, which must all fail |
| `make sram-window`, `make sram-window-eco` | the window of SRAM clock lead that the SRAM read and input paths allow at slow and fast, around the lead that `make targets` measured |
| `make floorcheck-final` | the floorplan and scan-chain check on the final database |
| `make scanflush`, `make targets`, `make targets-eco` | the scan flush of the final netlist; the targets that sign-off does not measure, at each level |
| `make views-chip-route`, `make views-chip-route-fault` | a chip with the frozen block's abstract inside (`VIEWS_RESULTS=build/avs_fmc_eco` for the ECO block), each signal pin routed from a port on the facing die edge 100.8 um away; fails on any router violation or unrouted net; the fault case, with `cmd_valid` moved onto `cmd_ready`'s place, must fail |
| `make views-chip-antenna`, `make views-chip-antenna-fault` | one chip input at a time routed into a pin of the frozen block's abstract (`VIEWS_RESULTS=build/avs_fmc_eco` for the ECO block) and OpenROAD's `check_antennas`, four cases that must give the expected violations; the fault case, on an abstract without `cmd_valid`'s gate area, must fail |
| `make views-flat`, `make views-flat-eco` | every data port's setup and hold slack on the timing models against the flat netlist with SPEF, at each mode and corner (`make views-flat-fault` shows it failing on a cut arc) |
| `make views-flat-chip`, `make views-flat-chip-eco` | the same comparison with each data input driven by `sg13g2_buf_4` through 50 fF, 50 fF on each output and 0.15 ns at the clock ports (it failed on the scalar models of release 1.1) |
| `make views-flat-chip-heavy`, `make views-flat-chip-heavy-eco` | the same comparison with each data input driven by `sg13g2_buf_2` through 200 fF, 150 fF on each output and 0.25 ns at the clock ports |
| `make drc-full`, `make antenna-kit`, `make antenna-strict` | the kit's DRC with its extra rules, the kit's antenna deck, and that deck counting a diffusion only from the layer that joins it, on the GDS (`DECKS_LEVEL=eco` for the ECO block; about 20 minutes for each antenna deck and over 3 hours for the DRC, most of it the extra rules on one core; `make decks-fault` shows all three failing on a small bad layout) |
| `make eco-kit-check` | the updated kit against the installed one (every figure the kit's or stricter, exactly the five cells gone) |
| `make model` | the Murphi models of the cache (outside CI) |
| `make picture PICTURE_DB=...` | `runs/layout.png` from a database |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
