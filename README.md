# Korat-MC

Korat-MC is the field motion compensator of an AVS+ broadcast decoder, top
module `avs_fmc`. It takes 64-bit macroblock commands from the entropy
decoder, builds the AVS field reference lists from descriptors written over
AHB-Lite, fetches reference samples through its own 16 KB four-way cache over a
64-bit AXI4 read master, interpolates them (luma quarter-sample, chroma
eighth-sample), averages bidirectional predictions and sends eight samples a
beat to reconstruction. One instance serves two 1080i streams. It is built on
IHP SG13G2 at 118 MHz with eight SRAM macros.

![Placed design: macros dark grey, standard cells coloured by unit](runs/layout.png)

The picture is the placed database of run place-4 (commit d8b2a92). Flip-flops
are coloured by unit: cache orange, interpolator teal, shifter light green,
fetch planner yellow, averager blue-violet, vector unit pink, list builder
brown, command input blue, descriptor registers purple, AHB side red-brown.
Combinational and repair cells, which flat synthesis names by number, are
grey.

The specification is in `doc/` (start at `doc/index.rst`); the ports,
registers and formats are in the interface page.

## Targets and measured results

Nothing is signed off yet: the design has been taken through placement, the
clock tree and global routing, not through detailed routing. Figures name the
commit and the run; the runs are listed in `runs/README.rst`.

| target | required | measured | commit, run | state |
|---|---|---|---|---|
| core clock, slow corner with 5% OCV | 8.47 ns, setup WNS >= 0 | +0.341 ns after placement (ideal clocks); -0.478 ns after the tree and repair; -0.824 ns, TNS -84.9 ns on global-route parasitics | d8b2a92, place-4, cts and groute | open: the tree's 0.98 ns of skew between gated and free branches |
| hold, fast and slow corners | >= 0 | +0.161 ns at slow and +0.031 ns at fast after the tree and repair; -0.199 and -0.161 ns on global-route parasitics | d8b2a92, cts and groute of build/route | open: not routed |
| AHB clock, scan shift | 10 ns, 40 ns | in the SDC of each mode; constraints pass `signoff --early` | 8c382d8, CI early check | timed at placement only in `func` |
| uncertainty, port budgets | 3% setup, 50 ps hold; 3.4, 4.6, 5.0 ns | as specified, from the mean clock arrival | 8c382d8, CI early check (sdc 21 of 21) | open until the routed run |
| sustained throughput | at most 280 cycles a macroblock | 251 | d8b2a92, `+test=workload` | met in simulation |
| bidirectional hit throughput | at most 230 cycles | 229 | d8b2a92, `+test=hit` | met in simulation, one cycle to spare |
| hit latency, vector latency | at most 4 and 6 cycles | 4 and 6, held by RTL assertions in every run | d8b2a92, bench | met in simulation |
| size | about 31,000 cells | 49,098 cells without buffers, ties and macros, 856,430 um2 (`LANES` 6, the smallest allowed) | d8b2a92, place-4 synthesis | over the estimate, see below |
| outline | 1.5:1, 56% starting utilisation | core 2263.68 x 1512.00 um, 55.91% | d8b2a92, place-4 floorplan | not frozen yet |
| layers, congestion | Metal1 to TopMetal1 | global route on Metal2 to TopMetal1 with no overflow on any layer (Metal2 57%, Metal3 51%) | d8b2a92, groute | detailed routing not run |
| hold cells | under 8% of cell area (plan: 3% frozen, 6% after the kit update) | 3.97% after the tree's repair, all of them delay cells that the kit update bans | d8b2a92, cts | over the plan's 3%, from the tree's skew |
| static IR drop | 3% per rail | not run | | open |
| sign-off (`signoff`) | SIGNOFF PASS | lock, design, bench, coverage and mutants pass (mutants 26 of 30 and 14 of 20, both exactly at the bar); the early check passes; the layout checks have not run | 8c382d8, CI checks | open: no layout to judge yet |
| kit update (ECO) | passes with the same limits | not started | | open |

Mutant survivors that no test reaches yet, with the reasons, are in
`tb/README.rst`; the catch of one of them rests on a single occurrence in the
sets run. The hit figure has one cycle of margin.

The cell count is well over the plan's estimate of 31,000 at the smallest
lane count the plan allows, so the die is 3.42 mm2 of core instead of about
2.6 mm2. The largest units are the interpolator (about 16,000 cells at six
lanes), the shifter, the cache probe with its 32-entry lookup queue, the
averager with its output FIFO and the descriptor sets. The workload and hit
figures are from the Verilator bench with the plan's memory model (20 cycles
to the first beat), not from silicon.

## Building

The project needs the tools installed on its machine: OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with pytest, the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`, the OpenROAD flow platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`, and the `signoff` command, which is the
project's sign-off. The Debian package `rumur` runs the Murphi models.

The test command, which CI runs through `.ci/run`, is `make ci`.

| command | what it does |
|---|---|
| `make ci` | model tests; `signoff run --only lock,design,bench,coverage,mutants`; the flow through placement; the four-state reset check on the netlist and its fault case; the floorplan and scan check; `signoff run --early` on the placed database |
| `make sim TEST=workload` | one run of the top-level bench in Verilator |
| `make sim-all SEED=2` | every run of the bench, from a random power-up state |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make place` | synthesis, floorplan, power grid and placement into `build/avs_fmc/` |
| `make cts_trial` | the clock-tree trial on the placed database |
| `make cts groute` | the clock tree with setup and hold repair, then global routing |
| `make model` | the Murphi models of the cache (outside CI) |
| `make picture` | `runs/layout.png` from the placed database |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
