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

The picture is the final database of the ECO block of run rel-16
(cd58e8d), written by `flow/picture.py` as `make picture` does. The frozen
block of run rel-15 (d6e6596), the database that rel-16 started from, is
`runs/layout_frozen.png`, written in the same way, and the two look alike,
since the ECO moves only swapped and new cells.
The eight SRAMs are dark grey: the four data ways in the corners, the two
tags back to back at the west centre, the list table under them and the
averager store upright against the east edge. Flip-flops
are coloured by unit: cache orange, interpolator teal, shifter light green,
fetch planner yellow, averager blue-violet, vector unit pink, list builder
brown, command input blue, descriptor registers purple, AHB side red-brown.
Combinational, repair and clock cells, which flat synthesis names by number,
are grey.

The specification is in `doc/` (start at `doc/index.rst`); the ports,
registers and formats are in the interface page, the kit update in the ECO
page and the hand-off in the integration notes.

## Sign-off state

The RTL of 7056e5c mends four defects of release 1.1's RTL: the AVS luma
positions with both phases odd, interrupt writes behind a pending commit,
read data across a core reset and the latency assertions across a short
core reset. Both blocks were therefore laid out again: the frozen block
from the changed RTL through the whole flow, inside the frozen outline and
the locked limits, and the kit-update ECO on its final database. Run
rel-14 was one `make signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1` in a
clean clone of fdb2f58 with an empty build folder; run rel-15 the same in a
clean clone of d6e6596 on a copy of rel-14's build folder, so that the
flow built the frozen block again from the routed repair on; and run
rel-16 the same in a clean clone of a0e5bb7 (then 7ad3e28 and cd58e8d,
which change only the ECO's repair and the script) on a copy of rel-15's
build folder, so that only the ECO block was built again.

- **Frozen block of the mended RTL (installed kit): signed off.** In run
  rel-15 (d6e6596), `signoff run signoff/avs_fmc.toml --record` gave
  **SIGNOFF PASS** (29 checks), and its release run (`--release`, on the
  same database, comparing with the record) **SIGNOFF PASS** (30 checks).
  Run rel-16 ran both again on the same database, which its flow found up
  to date, with the same verdicts and figures. The project's own checks
  pass on it: `make targets` 12 items with the size miss pending, the scan
  flush 8 of 8 chains and the four-state check. Run rel-14 (fdb2f58) had
  failed one item, an averager store output at 65.28 fF against 64 fF at
  slow; the routed repair now judges slow at 1.176 of the nominal
  capacitance (records *The new layout of the mended RTL (rel-14)* and *The
  mended RTL signed off after the repair's capacitance margin (rel-15)*).

- **ECO block of the mended RTL (updated kit): every check passes but the
  tool's row.** In run rel-16 (`make signoff SIGNOFF_LEVELS=eco
  SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1` at cd58e8d), `signoff run
  signoff/avs_fmc_eco.toml --record` gave **SIGNOFF OPEN** (not signed
  off): 29 passed, open: `frozen`, on its `tool:` row alone (16,107
  changes, the same as in rel-15). Electrical, routing and DRC, which had
  failed in rel-15's ECO, pass: the ECO repair now judges slow at 1.176 of
  the nominal capacitance (9 buffers at pins over their limits, 4 before),
  and `flow/eco/metal_spacing.tcl` checks TopMetal1 spacing after the route
  and routes one net of a pair again until none is left (two rounds in
  rel-16). Its release run (`--release`, comparing with the record: 19 of
  19) gave SIGNOFF FAIL, 30 passed; failed: `frozen`, the same tool row,
  which a release run does not leave open. The ECO's own check (`make
  targets-eco`) passes 5 of 5: 0 banned instances, 65,687 of 65,698
  unbanned frozen instances kept (99.98%), hold cells 1.30%, lead 1.604 ns
  at slow and 0.745 ns at fast; the ECO scan flush passes 8 of 8 chains
  (record *The ECO block of the mended RTL rebuilt with a capacitance
  margin and a TopMetal1 spacing check (rel-16)*).

Release 1.1 (53c3f5f) has the RTL with the four defects; its frozen block
was signed off and its ECO block stayed open on the tool's row below.

The ECO block's `[frozen]` logic item reads the frozen block's final
database with the updated Liberty, which has no model of the five banned
cells, so every start instance of a banned cell and the nets on it read as
removed (15,562 changes on release 1.1, 16,107 on the mended RTL). It
stands in `signoff/pending` as a `tool:` row and is tried again in every
sign-off run of the ECO block (last in rel-16, signoff 1.6d); `make
targets-eco` and sign-off `equiv` (the ECO netlist against the frozen
netlist with the same swaps) stand in for it. Giving sign-off the banned
cells' Liberty back would let a banned instance pass, so that was not
done.

Every layout change that releases 1.0 and 1.1 needed is a stage of the
scripted flow (the upright averager store, the macro keep-outs, the macro
pin-edge rule, the routed repair, the leaf-ordered scan chains, the SRAM
clock lead and the margin diodes), and so are the ECO's capacitance margin
and TopMetal1 spacing rounds, so the new layout ran them all. No ECO
script or metal patch stands outside the flow.

## Targets and measured results

Figures name the commit and the run; the runs are listed in `runs/README.rst`.
Slack is the worst over register, input and output paths, from sign-off's
extraction (the kit's nominal rules, capacitance x1.12 at slow and x0.88 at
fast) with 5% OCV. Bench figures come from the Verilator bench with the
plan's memory model (20 cycles to the first beat), not from silicon.

| target | required | frozen block, mended RTL (rel-15, d6e6596; the same in rel-16) | state |
|---|---|---|---|
| core clock, setup | 8.47 ns, WNS >= 0 | func: +0.309 slow, +1.592 typ, +2.307 fast; shift: +1.304, +4.122, +5.659 ns | met |
| hold | >= 0 at every corner | func: +0.172 slow, +0.088 typ, +0.032 fast; shift: the same | met |
| AHB clock, scan shift | 10 ns, 40 ns | timed in both modes (sign-off `slack` 36 of 36) | met |
| uncertainty, port budgets | 3% setup, 50 ps hold; 3.4, 4.6, 5.0 ns | as specified (sign-off `sdc` 21 of 21, `constrained` 19 of 19) | met |
| sustained throughput | at most 280 cycles a macroblock | 251 (P fields 175, B fields 328) | met in simulation |
| bidirectional hit throughput | at most 230 cycles | 229 | met in simulation, one cycle to spare |
| hit latency, vector latency | at most 4 and 6 cycles | 4 and 6, held by RTL assertions in every run | met in simulation |
| size | about 31,000 cells (estimate) | 49,744 logic cells (59,144 synthesised, 877,956 um2; `LANES` 6), +60% | missed (pending) |
| outline | die <= 3,508,100 um2, 56% start, 1.5:1 | die 2285.88 x 1534.68 um = 3,508,094 um2, 56.77%, 1.489:1 | met |
| layers | Metal1 to TopMetal1 | nothing above TopMetal1 | met |
| routing, DRC, LVS | clean | router 0; sign-off routing 6 of 6, DRC 3 of 3 (the kit's extra rules left out), LVS 12 of 12 | met |
| antennas | none | 0 nets (sign-off `antenna`) | met |
| slew, capacitance, fanout | Liberty's limits, fanout 8 | 0 pins over at every corner (worst capacitance 61.71 of 64 fF, `A_DOUT[50]` of the averager store; worst slew 0.553 of 0.595 ns on a tag SRAM input) | met |
| clock slew | 150 ps at typical | 99.3 ps worst | met |
| hold cells | under 8% of cell area (plan: 3% frozen, 6% ECO) | 1.80% (1,498 cells) | met |
| SRAM clock lead | 1.55 to 2.05 ns slow, 0.60 to 1.10 ns fast | 1.594 ns slow, 0.742 ns fast | met |
| static IR drop | 3% a rail | VSS 0.071%, VDD 0.048% at the assumed 450 feed points a net | met |
| power | reported | 77.4 mW at typical on the workload | reported |
| scan | 8 chains flushed | 8 of 8 chains pass on the final netlist | met |
| kit update (ECO block, rel-16, cd58e8d) | banned cells 0, >= 90% of instances kept | 0 banned; 65,687 of 65,698 kept (99.98%); 5,845 swapped, 11 resized, 456 new; hold cells 1.30% (1,941); lead 1.604 / 0.745 ns; func setup +0.116 slow, +1.750 typ, +2.292 fast and hold +0.163, +0.069, +0.018 ns (shift setup +0.850, +3.860, +5.501); 0 pins over their slew or capacitance limit (worst 55.13 of 64 fF, 0.564 of 0.595 ns); clock slew 108.9 ps; routing 6 of 6, DRC 3 of 3, LVS 12 of 12; IR 0.072%; 79.0 mW | met |
| sign-off | SIGNOFF PASS | frozen (rel-15, again in rel-16): SIGNOFF PASS, 29 checks (`--record`), release run SIGNOFF PASS, 30 checks; ECO (rel-16): SIGNOFF OPEN, 29 passed, `[frozen]` logic open on the tool's row alone; ECO release run: SIGNOFF FAIL, 30 passed, failed `frozen` (the same row; a release run leaves nothing open) | frozen met and released; ECO open on the tool's row |

The mutant check of sign-off catches 28 of 30 drawn mutants and 16 of 20 in
control logic (rel-15). The six survivors, four that change no output and
two that need a counter to saturate at 2^32 - 1, are explained in
`tb/README.rst`. The hit figure has one cycle of margin.

## What is open

- The ECO block of the mended RTL is not signed off: its `[frozen]` logic
  item, a fault of the tool, stands in `signoff/pending` with a reason that
  starts with `tool:`, and every other check passes (run rel-16).
- Size: the requirements estimate about 31,000 cells, and the netlist has
  49,744 logic cells at `LANES` 6 (+60%), listed in `signoff/pending` as
  `targets.size_cells_logic`. The extra cells cost about 0.7 mm2 of die: at
  the same 56% starting utilisation and the same mean cell area, 31,000
  cells would need a core of about 2.73 mm2 and a die of about 2.81 mm2,
  where the block has 3.42 mm2 and 3.51 mm2.
- The repair on the routed database places the port buffers and trims the
  SRAM clock lead after routing. Both belong earlier, in placement and in
  the clock-tree stage, and moving them needs another route.
- Weak points found on the way, not fixed:
  - The flow stages take the register mean of the port budgets and of the
    lead build from the procedures that the constraints source from the
    sign-off tool (`::clock_arrival`); the project's own lead check does not.
  - The probe monitor of the bench reads internal names of the RTL, so it
    runs only in the project's own simulations, not in sign-off's
    gate-level and mutant runs.
  - The short-reset part of `core_reset` reaches the window of the old
    vector-latency assertion in one of its 24 draws (reset over one edge,
    right after the word), and the draw depends on the pipeline's timing,
    which the bench cannot see at the ports; its check of no AXI read
    within 256 cycles of a release never met a read, since the first one
    comes about 830 cycles later. A failing RTL assertion stops a run only
    at Verilator's default error limit. The interrupt checks of
    `pending_writes` hold `ahb_irq` to 16 `hclk` cycles and do not measure
    the delay.
  - Software must not write the staging set or `COMMIT` while a commit is
    pending (interface, *Descriptor sets*); the generated cases' writer
    follows the rule, so only `ahb_reset`, `pending_writes` and the
    front-end unit bench drive a `COMMIT` that waits.
  - The margin diodes rest on the project's own reading of a pin's own
    metal from the kit's LEF (`flow/antenna_margin.tcl`); the kit's deck
    read that way (`make antenna-strict`) is the judge, and it runs outside
    `make signoff` and CI.
  - OpenROAD's chip-level antenna check does not count the metal that the
    abstract gives on a pin's own net (`ANTENNAPARTIALMETALAREA`). The
    hand-off notes advise a diode beside each of the block's inputs on the
    chip side.
  - The timing models were compared with the flat block at three sets of
    boundary conditions only (integration notes, *How far the timing
    models go*); no chip-level run has read them.
  - The ECO's TopMetal1 spacing check (`flow/eco/metal_spacing.tcl`) reads
    one layer and one rule, the LEF's plain spacing; the detailed router
    missed that rule there once, and nothing shows whether it misses
    others. Sign-off's routing and DRC checks are the judges.
- Run on the mended RTL's layout outside `make signoff` (record *The ECO
  block of the mended RTL rebuilt with a capacitance margin and a TopMetal1
  spacing check (rel-16)*): the comparisons of the timing models with the
  flat block (`make views-flat`, `views-flat-chip`, `views-flat-chip-heavy`
  and their `-eco` forms), the chip-level checks of the abstract (`make
  views-chip-route`, `views-chip-antenna`) and the SRAM window (`make
  sram-window`, `sram-window-eco`) pass on both blocks. The kit's antenna
  deck (`make antenna-kit`) and its strict reading (`make antenna-strict`)
  give 0 markers on both blocks. The kit's full DRC
  with its extra rules (`make drc-full`) had not ended on the frozen block
  when this was written, and was not run on the ECO block.
- Not run at all: IR drop beyond the static check, any chip-level timing
  with the views, and a chip with the abstract beside other blocks, pads or
  a chip power grid.

## RTL

The RTL is that of 7056e5c, with `LANES` 6. The freeze was reopened for the
four failing tests above and for nothing else. The outline frozen with the
first RTL stays: a core of 2263.20 x 1512.00 um and a die of 2285.88 x
1534.68 um (3,508,094 um2), taken by the floorplan as fixed figures. The
present netlist fills the core to 56.77% at the start. An RTL change needs a
reason from a report, a review or a failing test.

## Building

The project needs the tools installed on its machine: OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with pytest, the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`, the OpenROAD flow platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`, and the `signoff` command, which is the
project's sign-off. The Debian package `rumur` runs the Murphi models.

The test command, which CI runs through `.ci/run`, is `make ci`. It passed
9 of 9 at cd58e8d, run locally from a fresh clone with an empty build
folder and an empty HOME (1,271 s beside an ECO layout run, on
2026-12-25); later commits change only documents, records and the
wording of a reason in `signoff/pending`. CI
does not build the views or the ECO block.

| command | what it does |
|---|---|
| `make ci` | model tests; every run of the bench and the probe monitor's fault case; `signoff run --only lock,design,bench,coverage,mutants`; the flow through placement; the four-state reset check on the netlist and its fault case; the floorplan and scan check; `signoff run --early` on the placed database |
| `make sim TEST=workload` | one run of the top-level bench in Verilator (each part of a combined run also runs alone, for example `TEST=centre`) |
| `make sim-all SEED=2` | every run of the bench, from a random power-up state, with the probe monitor of the sets run |
| `make sim-monitor-fault` | the sets run at a hold delay of 19 cycles alone, which the probe monitor must fail |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make place` | synthesis, floorplan, power grid and placement into `build/avs_fmc/` |
| `make cts_trial` | the clock-tree trial on the placed database |
| `make cts groute` | the clock tree with setup and hold repair, then global routing |
| `make route repair final gds` | detailed routing, repair on the routed database, final database, GDS |
| `make views` | hand-off views: LEF, netlists, SPEF, Liberty models of both modes at three corners (each with a `_min` view for hold), SDC of both modes |
| `make eco views-eco` | the kit update by ECO on the frozen final database, into `build/avs_fmc_eco/`, and its views |
| `make signoff` | both levels: the frozen block to GDS and its views, `signoff run signoff/avs_fmc.toml`, the scan flush, the four-state check and `make targets`; the ECO block (built meanwhile), `signoff run signoff/avs_fmc_eco.toml`, its scan flush and `make targets-eco`. `SIGNOFF_ARGS=--record` goes to both sign-off runs, and `SIGNOFF_RELEASE=1` adds a `--release` run on each level's database after it (the command takes the two only in separate runs); `SIGNOFF_LEVELS=eco` runs the ECO block's steps alone, on the frozen block that the build folder holds |
| `make views-check` | the corner order of the frozen block's timing models and the antenna figures of its abstract (also run by `make views` and `make views-eco`) |
| `make views-antenna-fault` | the abstract's antenna check on a copy without the gate area of `cmd_valid`, which must fail |
| `make views-check-fault`, `make views-boundary-fault` | the views check on a fast model with the slow arcs and on a fast `_min` view with the slow arcs, and the model's boundary figures with one missing and one shortest path made longer than the longest, with one figure too few for the input slews, and a raw model whose `hresetn` timing groups do not stand together, which must all fail |
| `make sram-window`, `make sram-window-eco` | the window of SRAM clock lead that the SRAM read and input paths allow at slow and fast, around the lead that `make targets` measured |
| `make floorcheck-final` | the floorplan and scan-chain check on the final database |
| `make scanflush`, `make targets`, `make targets-eco` | the scan flush of the final netlist; the targets that sign-off does not measure, at each level; a miss listed in `signoff/pending` as `targets.NAME` is reported as PENDING (`make targets-fault` fails without the list) |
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

