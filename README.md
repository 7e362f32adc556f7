# Korat-MC

Korat-MC is the field motion compensator of an AVS+ broadcast decoder, top
module `avs_fmc`. It takes 64-bit macroblock commands from the entropy
decoder, builds the AVS field reference lists from descriptors written over
AHB-Lite, fetches reference samples through its own 16 KB four-way cache over a
64-bit AXI4 read master, interpolates them (luma quarter-sample, chroma
eighth-sample), averages bidirectional predictions and sends eight samples a
beat to reconstruction. One instance serves two 1080i streams. It is built on
IHP SG13G2 at 118 MHz with eight SRAM macros.

![Routed design: macros dark grey, standard cells coloured by unit](runs/layout.png)

The picture is the final database of run route-3 (commit 4ebaa17's flow on
the RTL of e9b0176), routed and not yet repaired. Flip-flops are coloured by
unit: cache orange, interpolator teal, shifter light green, fetch planner
yellow, averager blue-violet, vector unit pink, list builder brown, command
input blue, descriptor registers purple, AHB side red-brown. Combinational,
repair and clock cells, which flat synthesis names by number, are grey.

The specification is in `doc/` (start at `doc/index.rst`); the ports,
registers and formats are in the interface page.

## Targets and measured results

Nothing is signed off yet. The block has been taken to GDS once and judged by
`signoff` in full (run route-3 at fb71d31's configuration, with `--record`,
which wrote `runs/signoff.csv`); the verdict is SIGNOFF FAIL, and every miss
is listed in `signoff/pending` with its figure. The repair on the routed
database then ran on route-3 (run repair-1, `make repair` with the sign-off
run's SPEF) and was judged by a sign-off run of the timing and layout groups
alone. The RTL is frozen as of this pass (see below). Figures name the
commit and the run; the runs are listed in `runs/README.rst`.

| target | required | measured | commit, run | state |
|---|---|---|---|---|
| core clock, slow corner with 5% OCV | 8.47 ns, setup WNS >= 0 | met at every mode and corner on extracted parasitics; -0.532 ns on global-route parasitics | 4ebaa17, route-3, sign-off | met |
| hold, every corner | >= 0 | route-3: -0.339 ns at slow, -0.081 ns at fast, 144 endpoints, all scan paths into `SCD`; repair-1: met in both modes at every corner (sign-off `slack` 36 of 36) | 4ebaa17, route-3; 4dbea65, repair-1 | met after the repair, which the full sign-off has not judged yet |
| AHB clock, scan shift | 10 ns, 40 ns | timed in both modes; setup met | 4ebaa17, route-3, sign-off | hold as above |
| uncertainty, port budgets | 3% setup, 50 ps hold; 3.4, 4.6, 5.0 ns | as specified, from the mean clock arrival (sign-off `sdc` 21 of 21) | 4ebaa17, route-3, sign-off | met |
| sustained throughput | at most 280 cycles a macroblock | 251 | e9b0176, `+test=workload` | met in simulation |
| bidirectional hit throughput | at most 230 cycles | 229 | e9b0176, `+test=hit` | met in simulation, one cycle to spare |
| hit latency, vector latency | at most 4 and 6 cycles | 4 and 6, held by RTL assertions in every run | e9b0176, bench | met in simulation |
| size | about 31,000 cells | 48,963 cells without buffers, ties and macros, 855,650 um2 (`LANES` 6, the smallest allowed) | e9b0176, synthesis of route-3 | over the estimate, see below |
| outline | 1.5:1, 56% starting utilisation | core 2263.20 x 1512.00 um, die 2285.88 x 1534.68 um (3,508,094 um2), 55.90% | e9b0176, floorplan of route-3 (`make targets`) | frozen |
| layers | Metal1 to TopMetal1 | nothing above TopMetal1; global route without overflow | 4ebaa17, route-3 | met |
| routing, DRC, LVS | clean | router: 40 violations, most over the averager store; sign-off routing also found 19,414 minimum-area faults from a flow fault since mended; DRC: 6 markers (M2.a 1, M2.b 3, TM1.b 2, the kit's extra rules left out), all at router violations; LVS: 2 shorts at router violations, otherwise clean | 4ebaa17, route-3, sign-off | open |
| antennas | none | 115 nets over the ratio (no antenna round ran) | 4ebaa17, route-3, sign-off | open |
| slew, capacitance, fanout | Liberty's limits, fanout 8 | 28 pins over slew (SRAM data inputs), 9 over capacitance (SRAM outputs), 2 clock buffers with fanout 16 | 4ebaa17, route-3, sign-off | open |
| hold cells | under 8% of cell area (plan: 3% frozen, 6% after the kit update) | 1.98% (1,601 cells) | 4ebaa17, route-3 (`make targets`) | met |
| static IR drop | 3% per rail | within the limit at the chip's 450 feed points a net | 4ebaa17, route-3, sign-off `ir` | met |
| power | reported | sign-off `power` passes on the workload's activity | 4ebaa17, route-3, sign-off | reported |
| scan | 8 chains flushed | 8 of 8 chains pass on the final netlist (1,414 to 1,415 flops on `clk`, 411 on `hclk`) | 4ebaa17, route-3, `make scanflush` | met |
| sign-off (`signoff`) | SIGNOFF PASS | SIGNOFF FAIL: slack (hold), routing, lvs, drc, antenna, electrical and clocks, each in `signoff/pending`; 21 checks pass; mutants stopped on the tool's own "Text file busy" when starting a run and passed 2 of 2 when run again alone | fb71d31's configuration on route-3 | open |
| kit update (ECO) | passes with the same limits | not started | | open |

The mutant check catches 28 of 30 drawn mutants and 16 of 20 in control
logic. The six survivors, four that change no output and two that need a
counter to saturate at 2^32 - 1, are explained in `tb/README.rst`. The hit
figure has one cycle of margin.

The cell count is well over the plan's estimate of 31,000 at the smallest
lane count the plan allows, so the die is 3.42 mm2 of core instead of about
2.6 mm2. The largest units are the interpolator (about 16,000 cells at six
lanes), the shifter, the cache probe with its 32-entry lookup queue, the
averager with its output FIFO and the descriptor sets. The workload and hit
figures are from the Verilator bench with the plan's memory model (20 cycles
to the first beat), not from silicon.

### RTL freeze

The RTL is frozen at e9b0176, with `LANES` 6. For its netlist, 1.5:1 and 56%
starting utilisation give a core of 2263.20 x 1512.00 um and a die of
2285.88 x 1534.68 um (3,508,094 um2, three rows of margin on each side for
the pins); the floorplan measures 55.90% (`make targets`). From here on an
RTL change needs a reason from a report, a review or a failing test.

### What is open

The router's violations sit over the averager store, whose pin edge faces
the averager's logic and the prediction pins at the middle of the east edge,
where every net that crosses the east half has only TopMetal1 to run north to
south over the macro (record *Routing of the balanced tree*). The next
floorplan gives that pin edge room or moves the store out of the crossing.
The hold misses were scan paths after routing; the repair on the routed
database met them (run repair-1), and the next full run judges that
database. The SRAM data pins' slew and output
capacitance need buffering near the macros after routing, and two clock
buffers below interpolator column gates drive 16 registers each.

## Building

The project needs the tools installed on its machine: OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with pytest, the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`, the OpenROAD flow platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`, and the `signoff` command, which is the
project's sign-off. The Debian package `rumur` runs the Murphi models.

The test command, which CI runs through `.ci/run`, is `make ci`. Its
checks passed 7 of 7 at 8716c37, run locally from an empty build folder.

| command | what it does |
|---|---|
| `make ci` | model tests; `signoff run --only lock,design,bench,coverage,mutants`; the flow through placement; the four-state reset check on the netlist and its fault case; the floorplan and scan check; `signoff run --early` on the placed database |
| `make sim TEST=workload` | one run of the top-level bench in Verilator |
| `make sim-all SEED=2` | every run of the bench, from a random power-up state |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make place` | synthesis, floorplan, power grid and placement into `build/avs_fmc/` |
| `make cts_trial` | the clock-tree trial on the placed database |
| `make cts groute` | the clock tree with setup and hold repair, then global routing |
| `make route repair final gds` | detailed routing, repair on the routed database, final database, GDS |
| `make views` | hand-off views: LEF, netlists, SPEF and Liberty at three corners, SDC of both modes |
| `make signoff` | everything to GDS and the views, `signoff run signoff/avs_fmc.toml`, then the scan flush, the four-state check and the targets that sign-off does not measure |
| `make scanflush`, `make targets` | the scan flush of the final netlist; the targets that sign-off does not measure |
| `make model` | the Murphi models of the cache (outside CI) |
| `make picture PICTURE_DB=...` | `runs/layout.png` from a database |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
