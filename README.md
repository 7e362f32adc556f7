# Korat-MC

Korat-MC is the field motion compensator of an AVS+ broadcast decoder, top
module `avs_fmc`. It takes 64-bit macroblock commands from the entropy
decoder, builds the AVS field reference lists from descriptors written over
AHB-Lite, fetches reference samples through its own 16 KB four-way cache over a
64-bit AXI4 read master, interpolates them (luma quarter-sample, chroma
eighth-sample), averages bidirectional predictions and sends eight samples a
beat to reconstruction. One instance serves two 1080i streams. It is built on
IHP SG13G2 at 118 MHz with eight SRAM macros.

The specification is in `doc/` (start at `doc/index.rst`); the ports,
registers and formats are in the interface page.

## Targets and measured results

Figures name the commit and the run that made them. Nothing is signed off yet.

| target | required | measured | commit, run | state |
|---|---|---|---|---|
| core clock at slow, 1.08 V, 125 C, OCV 5% | 8.47 ns | not run on the full design yet | | open |

## Building

The project needs the tools installed on its machine: OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2 kit
in `$PDK_ROOT/ihp-sg13g2`, the OpenROAD flow platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`, and the `signoff` command, which is the
project's sign-off. `rumur` (Debian package) runs the Murphi models.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off groups on the RTL, flow through placement, early constraint check, floorplan check, four-state reset simulation |
| `make sim TEST=workload` | one run of the top-level bench in Verilator |
| `make sim-all` | every run of the bench |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make place` | synthesis, floorplan, power grid and placement into `build/avs_fmc/` |
| `make model` | the Murphi models of the cache (outside CI) |
