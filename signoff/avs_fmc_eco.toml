# Sign-off configuration of the ECO block on the updated kit
include = "signoff/avs_fmc_eco.limits.toml"
design = "design.json"
patience = 4

# The ECO's results folder and the frozen block's, whose final database is
# the ECO's start. A trial is judged with -D results=FOLDER -D frozen=FOLDER.
[vars]
results = "build/avs_fmc_eco"
frozen = "build/avs_fmc"

# The ECO keeps the frozen netlist's logic, so equivalence is judged against
# the frozen block's synthesised netlist with the banned cells swapped as in
# the database (flow/eco/swap.py): the updated Liberty has no model of them.
[files]
synth = "$results/1_synth.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The updated kit from flow/eco/kit_update.py: Liberty without the banned
# cells, and the extraction rules with the raised wire capacitance under the
# kit's own file name, so that sign-off spreads them into the slow and fast
# corners as it does the kit's.
[[corner]]
name = "slow_1p08V_125C"
lib = ["$results/kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
rcx = "$results/kit/rcx/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = ["$results/kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
rcx = "$results/kit/rcx/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$results/kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
rcx = "$results/kit/rcx/IHP_rcx_patterns.rules"

# What the ECO may not change against the frozen block's final database.
# Swapped, resized and new cells move in legalisation, and fill and wires
# are redone, so placement and netlist are not kept.
[frozen]
start = "$frozen/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports that the specification's budgets leave out. In the functional mode
# scan chains 0 to 6 are timed on clk like the command port and chain 7 on
# hclk like the AHB port; hresetn is released synchronously to hclk.
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"

# Scan shift at 40 ns: the chains get a quarter of the period each way, and
# the functional ports keep their functional budgets.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pred_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks, resets and test controls have a driver and no budget.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan is stitched after global placement; scan_en feeds the clock gates' SCE
# in the RTL already and is held at 0 in functional comparison.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped at the floorplan and stitched after global placement"

# Crossings between clk and hclk, all inside the register crossing, and the
# reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.rd_req", "u_crossing.ahb_clear_q", "u_crossing.core_clear_q", "u_crossing.read_bin[3]", "u_crossing.read_gray", "u_crossing.write_gray", "u_desc_regs.irq_level", "u_desc_regs.rd_ack"]
reason = "two-stage synchronisers: the read request and acknowledge toggles, each side's clear, the FIFO's Gray pointers (read_bin[3] is the pointer's top bit, which synthesis shares with its Gray code) and the interrupt level"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_crossing.u_ahb_rst_catch.sync_q"]
reason = "the AHB reset is caught on clk by a two-stage chain that it sets asynchronously"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_q"]
reason = "the core reset is asserted asynchronously and released through the two-stage core reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.sync_q[1]"]
reason = "the synchronised core reset is caught on hclk by a two-stage chain that it sets asynchronously"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.data_addr"]
to = ["u_desc_regs.rd_data"]
reason = "the read address is held while the read request toggle crosses, and the core side loads rd_data only after its synchroniser. An AHB reset that clears it also abandons the read, and no other read starts before the core half is cleared, so a word loaded from the cleared address is never captured"

[[crossing]]
scheme = "qualified"
from = ["u_desc_regs.rd_data"]
to = ["u_ahb_regs.ahb_hrdata"]
reason = "rd_data has no reset and loads only at the edge that toggles the acknowledge, so it holds the served word, also across a core reset, while the toggle crosses back, and the AHB side loads hrdata only after its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.g_entry[*].data_q"]
reason = "FIFO words are written before the write pointer's Gray code crosses and read only after it"

# Outputs that the interface fixes: every read is one 16-byte INCR burst of
# two 8-byte beats with fixed cache and protection attributes.
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arcache", "m_axi_arprot"]
reason = "fixed by the interface: 16-byte aligned INCR bursts of two 8-byte beats, cache 4'b0011, protection fixed"

# Inputs that the block does not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave answers every word access alike, so burst type, protection and SEQ against NONSEQ are not used, as the interface states"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register in the map has bits 31:30"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "every read is two beats, and the miss registers count the beats of each ID"

# The kit's extra DRC rules are left out over 10,000 cells, as at a release
# run; they took over 20 minutes on this block.
[decks]
extra_rules = false

[power]
mode = "func"
workload = "test=workload"

# Feed points where the chip's TopMetal2 straps cross the block's TopMetal1
# straps, every 100 um for each net. The ECO leaves the grid as it is, so
# these are the frozen block's, generated by flow/power_sources.py from its
# power grid database (3_pdn.odb).
sources.VDD = [
    ["TopMetal1", 68.22, 25.0], ["TopMetal1", 143.82, 25.0], ["TopMetal1", 219.42, 25.0], ["TopMetal1", 295.02, 25.0], ["TopMetal1", 370.62, 25.0], ["TopMetal1", 446.22, 25.0], ["TopMetal1", 521.82, 25.0], ["TopMetal1", 597.42, 25.0], ["TopMetal1", 673.02, 25.0], ["TopMetal1", 748.62, 25.0], ["TopMetal1", 824.22, 25.0], ["TopMetal1", 899.82, 25.0], ["TopMetal1", 975.42, 25.0], ["TopMetal1", 1051.02, 25.0], ["TopMetal1", 1126.62, 25.0], ["TopMetal1", 1202.22, 25.0], ["TopMetal1", 1277.82, 25.0], ["TopMetal1", 1353.42, 25.0], ["TopMetal1", 1429.02, 25.0], ["TopMetal1", 1504.62, 25.0], ["TopMetal1", 1580.22, 25.0], ["TopMetal1", 1655.82, 25.0], ["TopMetal1", 1731.42, 25.0], ["TopMetal1", 1807.02, 25.0], ["TopMetal1", 1882.62, 25.0], ["TopMetal1", 1958.22, 25.0], ["TopMetal1", 2033.82, 25.0], ["TopMetal1", 2109.42, 25.0], ["TopMetal1", 2185.02, 25.0], ["TopMetal1", 2260.62, 25.0],
    ["TopMetal1", 68.22, 125.0], ["TopMetal1", 143.82, 125.0], ["TopMetal1", 219.42, 125.0], ["TopMetal1", 295.02, 125.0], ["TopMetal1", 370.62, 125.0], ["TopMetal1", 446.22, 125.0], ["TopMetal1", 521.82, 125.0], ["TopMetal1", 597.42, 125.0], ["TopMetal1", 673.02, 125.0], ["TopMetal1", 748.62, 125.0], ["TopMetal1", 824.22, 125.0], ["TopMetal1", 899.82, 125.0], ["TopMetal1", 975.42, 125.0], ["TopMetal1", 1051.02, 125.0], ["TopMetal1", 1126.62, 125.0], ["TopMetal1", 1202.22, 125.0], ["TopMetal1", 1277.82, 125.0], ["TopMetal1", 1353.42, 125.0], ["TopMetal1", 1429.02, 125.0], ["TopMetal1", 1504.62, 125.0], ["TopMetal1", 1580.22, 125.0], ["TopMetal1", 1655.82, 125.0], ["TopMetal1", 1731.42, 125.0], ["TopMetal1", 1807.02, 125.0], ["TopMetal1", 1882.62, 125.0], ["TopMetal1", 1958.22, 125.0], ["TopMetal1", 2033.82, 125.0], ["TopMetal1", 2109.42, 125.0], ["TopMetal1", 2185.02, 125.0], ["TopMetal1", 2260.62, 125.0],
    ["TopMetal1", 68.22, 225.0], ["TopMetal1", 143.82, 225.0], ["TopMetal1", 219.42, 225.0], ["TopMetal1", 295.02, 225.0], ["TopMetal1", 370.62, 225.0], ["TopMetal1", 446.22, 225.0], ["TopMetal1", 521.82, 225.0], ["TopMetal1", 597.42, 225.0], ["TopMetal1", 673.02, 225.0], ["TopMetal1", 748.62, 225.0], ["TopMetal1", 824.22, 225.0], ["TopMetal1", 899.82, 225.0], ["TopMetal1", 975.42, 225.0], ["TopMetal1", 1051.02, 225.0], ["TopMetal1", 1126.62, 225.0], ["TopMetal1", 1202.22, 225.0], ["TopMetal1", 1277.82, 225.0], ["TopMetal1", 1353.42, 225.0], ["TopMetal1", 1429.02, 225.0], ["TopMetal1", 1504.62, 225.0], ["TopMetal1", 1580.22, 225.0], ["TopMetal1", 1655.82, 225.0], ["TopMetal1", 1731.42, 225.0], ["TopMetal1", 1807.02, 225.0], ["TopMetal1", 1882.62, 225.0], ["TopMetal1", 1958.22, 225.0], ["TopMetal1", 2033.82, 225.0], ["TopMetal1", 2109.42, 225.0], ["TopMetal1", 2185.02, 225.0], ["TopMetal1", 2260.62, 225.0],
    ["TopMetal1", 68.22, 325.0], ["TopMetal1", 143.82, 325.0], ["TopMetal1", 219.42, 325.0], ["TopMetal1", 295.02, 325.0], ["TopMetal1", 370.62, 325.0], ["TopMetal1", 446.22, 325.0], ["TopMetal1", 521.82, 325.0], ["TopMetal1", 597.42, 325.0], ["TopMetal1", 673.02, 325.0], ["TopMetal1", 748.62, 325.0], ["TopMetal1", 824.22, 325.0], ["TopMetal1", 899.82, 325.0], ["TopMetal1", 975.42, 325.0], ["TopMetal1", 1051.02, 325.0], ["TopMetal1", 1126.62, 325.0], ["TopMetal1", 1202.22, 325.0], ["TopMetal1", 1277.82, 325.0], ["TopMetal1", 1353.42, 325.0], ["TopMetal1", 1429.02, 325.0], ["TopMetal1", 1504.62, 325.0], ["TopMetal1", 1580.22, 325.0], ["TopMetal1", 1655.82, 325.0], ["TopMetal1", 1731.42, 325.0], ["TopMetal1", 1807.02, 325.0], ["TopMetal1", 1882.62, 325.0], ["TopMetal1", 1958.22, 325.0], ["TopMetal1", 2033.82, 325.0], ["TopMetal1", 2109.42, 325.0], ["TopMetal1", 2185.02, 325.0], ["TopMetal1", 2260.62, 325.0],
    ["TopMetal1", 68.22, 425.0], ["TopMetal1", 143.82, 425.0], ["TopMetal1", 219.42, 425.0], ["TopMetal1", 295.02, 425.0], ["TopMetal1", 370.62, 425.0], ["TopMetal1", 446.22, 425.0], ["TopMetal1", 521.82, 425.0], ["TopMetal1", 597.42, 425.0], ["TopMetal1", 673.02, 425.0], ["TopMetal1", 748.62, 425.0], ["TopMetal1", 824.22, 425.0], ["TopMetal1", 899.82, 425.0], ["TopMetal1", 975.42, 425.0], ["TopMetal1", 1051.02, 425.0], ["TopMetal1", 1126.62, 425.0], ["TopMetal1", 1202.22, 425.0], ["TopMetal1", 1277.82, 425.0], ["TopMetal1", 1353.42, 425.0], ["TopMetal1", 1429.02, 425.0], ["TopMetal1", 1504.62, 425.0], ["TopMetal1", 1580.22, 425.0], ["TopMetal1", 1655.82, 425.0], ["TopMetal1", 1731.42, 425.0], ["TopMetal1", 1807.02, 425.0], ["TopMetal1", 1882.62, 425.0], ["TopMetal1", 1958.22, 425.0], ["TopMetal1", 2033.82, 425.0], ["TopMetal1", 2109.42, 425.0], ["TopMetal1", 2185.02, 425.0], ["TopMetal1", 2260.62, 425.0],
    ["TopMetal1", 68.22, 525.0], ["TopMetal1", 143.82, 525.0], ["TopMetal1", 219.42, 525.0], ["TopMetal1", 295.02, 525.0], ["TopMetal1", 370.62, 525.0], ["TopMetal1", 446.22, 525.0], ["TopMetal1", 521.82, 525.0], ["TopMetal1", 597.42, 525.0], ["TopMetal1", 673.02, 525.0], ["TopMetal1", 748.62, 525.0], ["TopMetal1", 824.22, 525.0], ["TopMetal1", 899.82, 525.0], ["TopMetal1", 975.42, 525.0], ["TopMetal1", 1051.02, 525.0], ["TopMetal1", 1126.62, 525.0], ["TopMetal1", 1202.22, 525.0], ["TopMetal1", 1277.82, 525.0], ["TopMetal1", 1353.42, 525.0], ["TopMetal1", 1429.02, 525.0], ["TopMetal1", 1504.62, 525.0], ["TopMetal1", 1580.22, 525.0], ["TopMetal1", 1655.82, 525.0], ["TopMetal1", 1731.42, 525.0], ["TopMetal1", 1807.02, 525.0], ["TopMetal1", 1882.62, 525.0], ["TopMetal1", 1958.22, 525.0], ["TopMetal1", 2033.82, 525.0], ["TopMetal1", 2109.42, 525.0], ["TopMetal1", 2185.02, 525.0], ["TopMetal1", 2260.62, 525.0],
    ["TopMetal1", 68.22, 625.0], ["TopMetal1", 143.82, 625.0], ["TopMetal1", 219.42, 625.0], ["TopMetal1", 295.02, 625.0], ["TopMetal1", 370.62, 625.0], ["TopMetal1", 446.22, 625.0], ["TopMetal1", 521.82, 625.0], ["TopMetal1", 597.42, 625.0], ["TopMetal1", 673.02, 625.0], ["TopMetal1", 748.62, 625.0], ["TopMetal1", 824.22, 625.0], ["TopMetal1", 899.82, 625.0], ["TopMetal1", 975.42, 625.0], ["TopMetal1", 1051.02, 625.0], ["TopMetal1", 1126.62, 625.0], ["TopMetal1", 1202.22, 625.0], ["TopMetal1", 1277.82, 625.0], ["TopMetal1", 1353.42, 625.0], ["TopMetal1", 1429.02, 625.0], ["TopMetal1", 1504.62, 625.0], ["TopMetal1", 1580.22, 625.0], ["TopMetal1", 1655.82, 625.0], ["TopMetal1", 1731.42, 625.0], ["TopMetal1", 1807.02, 625.0], ["TopMetal1", 1882.62, 625.0], ["TopMetal1", 1958.22, 625.0], ["TopMetal1", 2033.82, 625.0], ["TopMetal1", 2109.42, 625.0], ["TopMetal1", 2185.02, 625.0], ["TopMetal1", 2260.62, 625.0],
    ["TopMetal1", 68.22, 725.0], ["TopMetal1", 143.82, 725.0], ["TopMetal1", 219.42, 725.0], ["TopMetal1", 295.02, 725.0], ["TopMetal1", 370.62, 725.0], ["TopMetal1", 446.22, 725.0], ["TopMetal1", 521.82, 725.0], ["TopMetal1", 597.42, 725.0], ["TopMetal1", 673.02, 725.0], ["TopMetal1", 748.62, 725.0], ["TopMetal1", 824.22, 725.0], ["TopMetal1", 899.82, 725.0], ["TopMetal1", 975.42, 725.0], ["TopMetal1", 1051.02, 725.0], ["TopMetal1", 1126.62, 725.0], ["TopMetal1", 1202.22, 725.0], ["TopMetal1", 1277.82, 725.0], ["TopMetal1", 1353.42, 725.0], ["TopMetal1", 1429.02, 725.0], ["TopMetal1", 1504.62, 725.0], ["TopMetal1", 1580.22, 725.0], ["TopMetal1", 1655.82, 725.0], ["TopMetal1", 1731.42, 725.0], ["TopMetal1", 1807.02, 725.0], ["TopMetal1", 1882.62, 725.0], ["TopMetal1", 1958.22, 725.0], ["TopMetal1", 2033.82, 725.0], ["TopMetal1", 2109.42, 725.0], ["TopMetal1", 2185.02, 725.0], ["TopMetal1", 2260.62, 725.0],
    ["TopMetal1", 68.22, 825.0], ["TopMetal1", 143.82, 825.0], ["TopMetal1", 219.42, 825.0], ["TopMetal1", 295.02, 825.0], ["TopMetal1", 370.62, 825.0], ["TopMetal1", 446.22, 825.0], ["TopMetal1", 521.82, 825.0], ["TopMetal1", 597.42, 825.0], ["TopMetal1", 673.02, 825.0], ["TopMetal1", 748.62, 825.0], ["TopMetal1", 824.22, 825.0], ["TopMetal1", 899.82, 825.0], ["TopMetal1", 975.42, 825.0], ["TopMetal1", 1051.02, 825.0], ["TopMetal1", 1126.62, 825.0], ["TopMetal1", 1202.22, 825.0], ["TopMetal1", 1277.82, 825.0], ["TopMetal1", 1353.42, 825.0], ["TopMetal1", 1429.02, 825.0], ["TopMetal1", 1504.62, 825.0], ["TopMetal1", 1580.22, 825.0], ["TopMetal1", 1655.82, 825.0], ["TopMetal1", 1731.42, 825.0], ["TopMetal1", 1807.02, 825.0], ["TopMetal1", 1882.62, 825.0], ["TopMetal1", 1958.22, 825.0], ["TopMetal1", 2033.82, 825.0], ["TopMetal1", 2109.42, 825.0], ["TopMetal1", 2185.02, 825.0], ["TopMetal1", 2260.62, 825.0],
    ["TopMetal1", 68.22, 925.0], ["TopMetal1", 143.82, 925.0], ["TopMetal1", 219.42, 925.0], ["TopMetal1", 295.02, 925.0], ["TopMetal1", 370.62, 925.0], ["TopMetal1", 446.22, 925.0], ["TopMetal1", 521.82, 925.0], ["TopMetal1", 597.42, 925.0], ["TopMetal1", 673.02, 925.0], ["TopMetal1", 748.62, 925.0], ["TopMetal1", 824.22, 925.0], ["TopMetal1", 899.82, 925.0], ["TopMetal1", 975.42, 925.0], ["TopMetal1", 1051.02, 925.0], ["TopMetal1", 1126.62, 925.0], ["TopMetal1", 1202.22, 925.0], ["TopMetal1", 1277.82, 925.0], ["TopMetal1", 1353.42, 925.0], ["TopMetal1", 1429.02, 925.0], ["TopMetal1", 1504.62, 925.0], ["TopMetal1", 1580.22, 925.0], ["TopMetal1", 1655.82, 925.0], ["TopMetal1", 1731.42, 925.0], ["TopMetal1", 1807.02, 925.0], ["TopMetal1", 1882.62, 925.0], ["TopMetal1", 1958.22, 925.0], ["TopMetal1", 2033.82, 925.0], ["TopMetal1", 2109.42, 925.0], ["TopMetal1", 2185.02, 925.0], ["TopMetal1", 2260.62, 925.0],
    ["TopMetal1", 68.22, 1025.0], ["TopMetal1", 143.82, 1025.0], ["TopMetal1", 219.42, 1025.0], ["TopMetal1", 295.02, 1025.0], ["TopMetal1", 370.62, 1025.0], ["TopMetal1", 446.22, 1025.0], ["TopMetal1", 521.82, 1025.0], ["TopMetal1", 597.42, 1025.0], ["TopMetal1", 673.02, 1025.0], ["TopMetal1", 748.62, 1025.0], ["TopMetal1", 824.22, 1025.0], ["TopMetal1", 899.82, 1025.0], ["TopMetal1", 975.42, 1025.0], ["TopMetal1", 1051.02, 1025.0], ["TopMetal1", 1126.62, 1025.0], ["TopMetal1", 1202.22, 1025.0], ["TopMetal1", 1277.82, 1025.0], ["TopMetal1", 1353.42, 1025.0], ["TopMetal1", 1429.02, 1025.0], ["TopMetal1", 1504.62, 1025.0], ["TopMetal1", 1580.22, 1025.0], ["TopMetal1", 1655.82, 1025.0], ["TopMetal1", 1731.42, 1025.0], ["TopMetal1", 1807.02, 1025.0], ["TopMetal1", 1882.62, 1025.0], ["TopMetal1", 1958.22, 1025.0], ["TopMetal1", 2033.82, 1025.0], ["TopMetal1", 2109.42, 1025.0], ["TopMetal1", 2185.02, 1025.0], ["TopMetal1", 2260.62, 1025.0],
    ["TopMetal1", 68.22, 1125.0], ["TopMetal1", 143.82, 1125.0], ["TopMetal1", 219.42, 1125.0], ["TopMetal1", 295.02, 1125.0], ["TopMetal1", 370.62, 1125.0], ["TopMetal1", 446.22, 1125.0], ["TopMetal1", 521.82, 1125.0], ["TopMetal1", 597.42, 1125.0], ["TopMetal1", 673.02, 1125.0], ["TopMetal1", 748.62, 1125.0], ["TopMetal1", 824.22, 1125.0], ["TopMetal1", 899.82, 1125.0], ["TopMetal1", 975.42, 1125.0], ["TopMetal1", 1051.02, 1125.0], ["TopMetal1", 1126.62, 1125.0], ["TopMetal1", 1202.22, 1125.0], ["TopMetal1", 1277.82, 1125.0], ["TopMetal1", 1353.42, 1125.0], ["TopMetal1", 1429.02, 1125.0], ["TopMetal1", 1504.62, 1125.0], ["TopMetal1", 1580.22, 1125.0], ["TopMetal1", 1655.82, 1125.0], ["TopMetal1", 1731.42, 1125.0], ["TopMetal1", 1807.02, 1125.0], ["TopMetal1", 1882.62, 1125.0], ["TopMetal1", 1958.22, 1125.0], ["TopMetal1", 2033.82, 1125.0], ["TopMetal1", 2109.42, 1125.0], ["TopMetal1", 2185.02, 1125.0], ["TopMetal1", 2260.62, 1125.0],
    ["TopMetal1", 68.22, 1225.0], ["TopMetal1", 143.82, 1225.0], ["TopMetal1", 219.42, 1225.0], ["TopMetal1", 295.02, 1225.0], ["TopMetal1", 370.62, 1225.0], ["TopMetal1", 446.22, 1225.0], ["TopMetal1", 521.82, 1225.0], ["TopMetal1", 597.42, 1225.0], ["TopMetal1", 673.02, 1225.0], ["TopMetal1", 748.62, 1225.0], ["TopMetal1", 824.22, 1225.0], ["TopMetal1", 899.82, 1225.0], ["TopMetal1", 975.42, 1225.0], ["TopMetal1", 1051.02, 1225.0], ["TopMetal1", 1126.62, 1225.0], ["TopMetal1", 1202.22, 1225.0], ["TopMetal1", 1277.82, 1225.0], ["TopMetal1", 1353.42, 1225.0], ["TopMetal1", 1429.02, 1225.0], ["TopMetal1", 1504.62, 1225.0], ["TopMetal1", 1580.22, 1225.0], ["TopMetal1", 1655.82, 1225.0], ["TopMetal1", 1731.42, 1225.0], ["TopMetal1", 1807.02, 1225.0], ["TopMetal1", 1882.62, 1225.0], ["TopMetal1", 1958.22, 1225.0], ["TopMetal1", 2033.82, 1225.0], ["TopMetal1", 2109.42, 1225.0], ["TopMetal1", 2185.02, 1225.0], ["TopMetal1", 2260.62, 1225.0],
    ["TopMetal1", 68.22, 1325.0], ["TopMetal1", 143.82, 1325.0], ["TopMetal1", 219.42, 1325.0], ["TopMetal1", 295.02, 1325.0], ["TopMetal1", 370.62, 1325.0], ["TopMetal1", 446.22, 1325.0], ["TopMetal1", 521.82, 1325.0], ["TopMetal1", 597.42, 1325.0], ["TopMetal1", 673.02, 1325.0], ["TopMetal1", 748.62, 1325.0], ["TopMetal1", 824.22, 1325.0], ["TopMetal1", 899.82, 1325.0], ["TopMetal1", 975.42, 1325.0], ["TopMetal1", 1051.02, 1325.0], ["TopMetal1", 1126.62, 1325.0], ["TopMetal1", 1202.22, 1325.0], ["TopMetal1", 1277.82, 1325.0], ["TopMetal1", 1353.42, 1325.0], ["TopMetal1", 1429.02, 1325.0], ["TopMetal1", 1504.62, 1325.0], ["TopMetal1", 1580.22, 1325.0], ["TopMetal1", 1655.82, 1325.0], ["TopMetal1", 1731.42, 1325.0], ["TopMetal1", 1807.02, 1325.0], ["TopMetal1", 1882.62, 1325.0], ["TopMetal1", 1958.22, 1325.0], ["TopMetal1", 2033.82, 1325.0], ["TopMetal1", 2109.42, 1325.0], ["TopMetal1", 2185.02, 1325.0], ["TopMetal1", 2260.62, 1325.0],
    ["TopMetal1", 68.22, 1425.0], ["TopMetal1", 143.82, 1425.0], ["TopMetal1", 219.42, 1425.0], ["TopMetal1", 295.02, 1425.0], ["TopMetal1", 370.62, 1425.0], ["TopMetal1", 446.22, 1425.0], ["TopMetal1", 521.82, 1425.0], ["TopMetal1", 597.42, 1425.0], ["TopMetal1", 673.02, 1425.0], ["TopMetal1", 748.62, 1425.0], ["TopMetal1", 824.22, 1425.0], ["TopMetal1", 899.82, 1425.0], ["TopMetal1", 975.42, 1425.0], ["TopMetal1", 1051.02, 1425.0], ["TopMetal1", 1126.62, 1425.0], ["TopMetal1", 1202.22, 1425.0], ["TopMetal1", 1277.82, 1425.0], ["TopMetal1", 1353.42, 1425.0], ["TopMetal1", 1429.02, 1425.0], ["TopMetal1", 1504.62, 1425.0], ["TopMetal1", 1580.22, 1425.0], ["TopMetal1", 1655.82, 1425.0], ["TopMetal1", 1731.42, 1425.0], ["TopMetal1", 1807.02, 1425.0], ["TopMetal1", 1882.62, 1425.0], ["TopMetal1", 1958.22, 1425.0], ["TopMetal1", 2033.82, 1425.0], ["TopMetal1", 2109.42, 1425.0], ["TopMetal1", 2185.02, 1425.0], ["TopMetal1", 2260.62, 1425.0],
]
sources.VSS = [
    ["TopMetal1", 30.42, 75.0], ["TopMetal1", 106.02, 75.0], ["TopMetal1", 181.62, 75.0], ["TopMetal1", 257.22, 75.0], ["TopMetal1", 332.82, 75.0], ["TopMetal1", 408.42, 75.0], ["TopMetal1", 484.02, 75.0], ["TopMetal1", 559.62, 75.0], ["TopMetal1", 635.22, 75.0], ["TopMetal1", 710.82, 75.0], ["TopMetal1", 786.42, 75.0], ["TopMetal1", 862.02, 75.0], ["TopMetal1", 937.62, 75.0], ["TopMetal1", 1013.22, 75.0], ["TopMetal1", 1088.82, 75.0], ["TopMetal1", 1164.42, 75.0], ["TopMetal1", 1240.02, 75.0], ["TopMetal1", 1315.62, 75.0], ["TopMetal1", 1391.22, 75.0], ["TopMetal1", 1466.82, 75.0], ["TopMetal1", 1542.42, 75.0], ["TopMetal1", 1618.02, 75.0], ["TopMetal1", 1693.62, 75.0], ["TopMetal1", 1769.22, 75.0], ["TopMetal1", 1844.82, 75.0], ["TopMetal1", 1920.42, 75.0], ["TopMetal1", 1996.02, 75.0], ["TopMetal1", 2071.62, 75.0], ["TopMetal1", 2147.22, 75.0], ["TopMetal1", 2222.82, 75.0],
    ["TopMetal1", 30.42, 175.0], ["TopMetal1", 106.02, 175.0], ["TopMetal1", 181.62, 175.0], ["TopMetal1", 257.22, 175.0], ["TopMetal1", 332.82, 175.0], ["TopMetal1", 408.42, 175.0], ["TopMetal1", 484.02, 175.0], ["TopMetal1", 559.62, 175.0], ["TopMetal1", 635.22, 175.0], ["TopMetal1", 710.82, 175.0], ["TopMetal1", 786.42, 175.0], ["TopMetal1", 862.02, 175.0], ["TopMetal1", 937.62, 175.0], ["TopMetal1", 1013.22, 175.0], ["TopMetal1", 1088.82, 175.0], ["TopMetal1", 1164.42, 175.0], ["TopMetal1", 1240.02, 175.0], ["TopMetal1", 1315.62, 175.0], ["TopMetal1", 1391.22, 175.0], ["TopMetal1", 1466.82, 175.0], ["TopMetal1", 1542.42, 175.0], ["TopMetal1", 1618.02, 175.0], ["TopMetal1", 1693.62, 175.0], ["TopMetal1", 1769.22, 175.0], ["TopMetal1", 1844.82, 175.0], ["TopMetal1", 1920.42, 175.0], ["TopMetal1", 1996.02, 175.0], ["TopMetal1", 2071.62, 175.0], ["TopMetal1", 2147.22, 175.0], ["TopMetal1", 2222.82, 175.0],
    ["TopMetal1", 30.42, 275.0], ["TopMetal1", 106.02, 275.0], ["TopMetal1", 181.62, 275.0], ["TopMetal1", 257.22, 275.0], ["TopMetal1", 332.82, 275.0], ["TopMetal1", 408.42, 275.0], ["TopMetal1", 484.02, 275.0], ["TopMetal1", 559.62, 275.0], ["TopMetal1", 635.22, 275.0], ["TopMetal1", 710.82, 275.0], ["TopMetal1", 786.42, 275.0], ["TopMetal1", 862.02, 275.0], ["TopMetal1", 937.62, 275.0], ["TopMetal1", 1013.22, 275.0], ["TopMetal1", 1088.82, 275.0], ["TopMetal1", 1164.42, 275.0], ["TopMetal1", 1240.02, 275.0], ["TopMetal1", 1315.62, 275.0], ["TopMetal1", 1391.22, 275.0], ["TopMetal1", 1466.82, 275.0], ["TopMetal1", 1542.42, 275.0], ["TopMetal1", 1618.02, 275.0], ["TopMetal1", 1693.62, 275.0], ["TopMetal1", 1769.22, 275.0], ["TopMetal1", 1844.82, 275.0], ["TopMetal1", 1920.42, 275.0], ["TopMetal1", 1996.02, 275.0], ["TopMetal1", 2071.62, 275.0], ["TopMetal1", 2147.22, 275.0], ["TopMetal1", 2222.82, 275.0],
    ["TopMetal1", 30.42, 375.0], ["TopMetal1", 106.02, 375.0], ["TopMetal1", 181.62, 375.0], ["TopMetal1", 257.22, 375.0], ["TopMetal1", 332.82, 375.0], ["TopMetal1", 408.42, 375.0], ["TopMetal1", 484.02, 375.0], ["TopMetal1", 559.62, 375.0], ["TopMetal1", 635.22, 375.0], ["TopMetal1", 710.82, 375.0], ["TopMetal1", 786.42, 375.0], ["TopMetal1", 862.02, 375.0], ["TopMetal1", 937.62, 375.0], ["TopMetal1", 1013.22, 375.0], ["TopMetal1", 1088.82, 375.0], ["TopMetal1", 1164.42, 375.0], ["TopMetal1", 1240.02, 375.0], ["TopMetal1", 1315.62, 375.0], ["TopMetal1", 1391.22, 375.0], ["TopMetal1", 1466.82, 375.0], ["TopMetal1", 1542.42, 375.0], ["TopMetal1", 1618.02, 375.0], ["TopMetal1", 1693.62, 375.0], ["TopMetal1", 1769.22, 375.0], ["TopMetal1", 1844.82, 375.0], ["TopMetal1", 1920.42, 375.0], ["TopMetal1", 1996.02, 375.0], ["TopMetal1", 2071.62, 375.0], ["TopMetal1", 2147.22, 375.0], ["TopMetal1", 2222.82, 375.0],
    ["TopMetal1", 30.42, 475.0], ["TopMetal1", 106.02, 475.0], ["TopMetal1", 181.62, 475.0], ["TopMetal1", 257.22, 475.0], ["TopMetal1", 332.82, 475.0], ["TopMetal1", 408.42, 475.0], ["TopMetal1", 484.02, 475.0], ["TopMetal1", 559.62, 475.0], ["TopMetal1", 635.22, 475.0], ["TopMetal1", 710.82, 475.0], ["TopMetal1", 786.42, 475.0], ["TopMetal1", 862.02, 475.0], ["TopMetal1", 937.62, 475.0], ["TopMetal1", 1013.22, 475.0], ["TopMetal1", 1088.82, 475.0], ["TopMetal1", 1164.42, 475.0], ["TopMetal1", 1240.02, 475.0], ["TopMetal1", 1315.62, 475.0], ["TopMetal1", 1391.22, 475.0], ["TopMetal1", 1466.82, 475.0], ["TopMetal1", 1542.42, 475.0], ["TopMetal1", 1618.02, 475.0], ["TopMetal1", 1693.62, 475.0], ["TopMetal1", 1769.22, 475.0], ["TopMetal1", 1844.82, 475.0], ["TopMetal1", 1920.42, 475.0], ["TopMetal1", 1996.02, 475.0], ["TopMetal1", 2071.62, 475.0], ["TopMetal1", 2147.22, 475.0], ["TopMetal1", 2222.82, 475.0],
    ["TopMetal1", 30.42, 575.0], ["TopMetal1", 106.02, 575.0], ["TopMetal1", 181.62, 575.0], ["TopMetal1", 257.22, 575.0], ["TopMetal1", 332.82, 575.0], ["TopMetal1", 408.42, 575.0], ["TopMetal1", 484.02, 575.0], ["TopMetal1", 559.62, 575.0], ["TopMetal1", 635.22, 575.0], ["TopMetal1", 710.82, 575.0], ["TopMetal1", 786.42, 575.0], ["TopMetal1", 862.02, 575.0], ["TopMetal1", 937.62, 575.0], ["TopMetal1", 1013.22, 575.0], ["TopMetal1", 1088.82, 575.0], ["TopMetal1", 1164.42, 575.0], ["TopMetal1", 1240.02, 575.0], ["TopMetal1", 1315.62, 575.0], ["TopMetal1", 1391.22, 575.0], ["TopMetal1", 1466.82, 575.0], ["TopMetal1", 1542.42, 575.0], ["TopMetal1", 1618.02, 575.0], ["TopMetal1", 1693.62, 575.0], ["TopMetal1", 1769.22, 575.0], ["TopMetal1", 1844.82, 575.0], ["TopMetal1", 1920.42, 575.0], ["TopMetal1", 1996.02, 575.0], ["TopMetal1", 2071.62, 575.0], ["TopMetal1", 2147.22, 575.0], ["TopMetal1", 2222.82, 575.0],
    ["TopMetal1", 30.42, 675.0], ["TopMetal1", 106.02, 675.0], ["TopMetal1", 181.62, 675.0], ["TopMetal1", 257.22, 675.0], ["TopMetal1", 332.82, 675.0], ["TopMetal1", 408.42, 675.0], ["TopMetal1", 484.02, 675.0], ["TopMetal1", 559.62, 675.0], ["TopMetal1", 635.22, 675.0], ["TopMetal1", 710.82, 675.0], ["TopMetal1", 786.42, 675.0], ["TopMetal1", 862.02, 675.0], ["TopMetal1", 937.62, 675.0], ["TopMetal1", 1013.22, 675.0], ["TopMetal1", 1088.82, 675.0], ["TopMetal1", 1164.42, 675.0], ["TopMetal1", 1240.02, 675.0], ["TopMetal1", 1315.62, 675.0], ["TopMetal1", 1391.22, 675.0], ["TopMetal1", 1466.82, 675.0], ["TopMetal1", 1542.42, 675.0], ["TopMetal1", 1618.02, 675.0], ["TopMetal1", 1693.62, 675.0], ["TopMetal1", 1769.22, 675.0], ["TopMetal1", 1844.82, 675.0], ["TopMetal1", 1920.42, 675.0], ["TopMetal1", 1996.02, 675.0], ["TopMetal1", 2071.62, 675.0], ["TopMetal1", 2147.22, 675.0], ["TopMetal1", 2222.82, 675.0],
    ["TopMetal1", 30.42, 775.0], ["TopMetal1", 106.02, 775.0], ["TopMetal1", 181.62, 775.0], ["TopMetal1", 257.22, 775.0], ["TopMetal1", 332.82, 775.0], ["TopMetal1", 408.42, 775.0], ["TopMetal1", 484.02, 775.0], ["TopMetal1", 559.62, 775.0], ["TopMetal1", 635.22, 775.0], ["TopMetal1", 710.82, 775.0], ["TopMetal1", 786.42, 775.0], ["TopMetal1", 862.02, 775.0], ["TopMetal1", 937.62, 775.0], ["TopMetal1", 1013.22, 775.0], ["TopMetal1", 1088.82, 775.0], ["TopMetal1", 1164.42, 775.0], ["TopMetal1", 1240.02, 775.0], ["TopMetal1", 1315.62, 775.0], ["TopMetal1", 1391.22, 775.0], ["TopMetal1", 1466.82, 775.0], ["TopMetal1", 1542.42, 775.0], ["TopMetal1", 1618.02, 775.0], ["TopMetal1", 1693.62, 775.0], ["TopMetal1", 1769.22, 775.0], ["TopMetal1", 1844.82, 775.0], ["TopMetal1", 1920.42, 775.0], ["TopMetal1", 1996.02, 775.0], ["TopMetal1", 2071.62, 775.0], ["TopMetal1", 2147.22, 775.0], ["TopMetal1", 2222.82, 775.0],
    ["TopMetal1", 30.42, 875.0], ["TopMetal1", 106.02, 875.0], ["TopMetal1", 181.62, 875.0], ["TopMetal1", 257.22, 875.0], ["TopMetal1", 332.82, 875.0], ["TopMetal1", 408.42, 875.0], ["TopMetal1", 484.02, 875.0], ["TopMetal1", 559.62, 875.0], ["TopMetal1", 635.22, 875.0], ["TopMetal1", 710.82, 875.0], ["TopMetal1", 786.42, 875.0], ["TopMetal1", 862.02, 875.0], ["TopMetal1", 937.62, 875.0], ["TopMetal1", 1013.22, 875.0], ["TopMetal1", 1088.82, 875.0], ["TopMetal1", 1164.42, 875.0], ["TopMetal1", 1240.02, 875.0], ["TopMetal1", 1315.62, 875.0], ["TopMetal1", 1391.22, 875.0], ["TopMetal1", 1466.82, 875.0], ["TopMetal1", 1542.42, 875.0], ["TopMetal1", 1618.02, 875.0], ["TopMetal1", 1693.62, 875.0], ["TopMetal1", 1769.22, 875.0], ["TopMetal1", 1844.82, 875.0], ["TopMetal1", 1920.42, 875.0], ["TopMetal1", 1996.02, 875.0], ["TopMetal1", 2071.62, 875.0], ["TopMetal1", 2147.22, 875.0], ["TopMetal1", 2222.82, 875.0],
    ["TopMetal1", 30.42, 975.0], ["TopMetal1", 106.02, 975.0], ["TopMetal1", 181.62, 975.0], ["TopMetal1", 257.22, 975.0], ["TopMetal1", 332.82, 975.0], ["TopMetal1", 408.42, 975.0], ["TopMetal1", 484.02, 975.0], ["TopMetal1", 559.62, 975.0], ["TopMetal1", 635.22, 975.0], ["TopMetal1", 710.82, 975.0], ["TopMetal1", 786.42, 975.0], ["TopMetal1", 862.02, 975.0], ["TopMetal1", 937.62, 975.0], ["TopMetal1", 1013.22, 975.0], ["TopMetal1", 1088.82, 975.0], ["TopMetal1", 1164.42, 975.0], ["TopMetal1", 1240.02, 975.0], ["TopMetal1", 1315.62, 975.0], ["TopMetal1", 1391.22, 975.0], ["TopMetal1", 1466.82, 975.0], ["TopMetal1", 1542.42, 975.0], ["TopMetal1", 1618.02, 975.0], ["TopMetal1", 1693.62, 975.0], ["TopMetal1", 1769.22, 975.0], ["TopMetal1", 1844.82, 975.0], ["TopMetal1", 1920.42, 975.0], ["TopMetal1", 1996.02, 975.0], ["TopMetal1", 2071.62, 975.0], ["TopMetal1", 2147.22, 975.0], ["TopMetal1", 2222.82, 975.0],
    ["TopMetal1", 30.42, 1075.0], ["TopMetal1", 106.02, 1075.0], ["TopMetal1", 181.62, 1075.0], ["TopMetal1", 257.22, 1075.0], ["TopMetal1", 332.82, 1075.0], ["TopMetal1", 408.42, 1075.0], ["TopMetal1", 484.02, 1075.0], ["TopMetal1", 559.62, 1075.0], ["TopMetal1", 635.22, 1075.0], ["TopMetal1", 710.82, 1075.0], ["TopMetal1", 786.42, 1075.0], ["TopMetal1", 862.02, 1075.0], ["TopMetal1", 937.62, 1075.0], ["TopMetal1", 1013.22, 1075.0], ["TopMetal1", 1088.82, 1075.0], ["TopMetal1", 1164.42, 1075.0], ["TopMetal1", 1240.02, 1075.0], ["TopMetal1", 1315.62, 1075.0], ["TopMetal1", 1391.22, 1075.0], ["TopMetal1", 1466.82, 1075.0], ["TopMetal1", 1542.42, 1075.0], ["TopMetal1", 1618.02, 1075.0], ["TopMetal1", 1693.62, 1075.0], ["TopMetal1", 1769.22, 1075.0], ["TopMetal1", 1844.82, 1075.0], ["TopMetal1", 1920.42, 1075.0], ["TopMetal1", 1996.02, 1075.0], ["TopMetal1", 2071.62, 1075.0], ["TopMetal1", 2147.22, 1075.0], ["TopMetal1", 2222.82, 1075.0],
    ["TopMetal1", 30.42, 1175.0], ["TopMetal1", 106.02, 1175.0], ["TopMetal1", 181.62, 1175.0], ["TopMetal1", 257.22, 1175.0], ["TopMetal1", 332.82, 1175.0], ["TopMetal1", 408.42, 1175.0], ["TopMetal1", 484.02, 1175.0], ["TopMetal1", 559.62, 1175.0], ["TopMetal1", 635.22, 1175.0], ["TopMetal1", 710.82, 1175.0], ["TopMetal1", 786.42, 1175.0], ["TopMetal1", 862.02, 1175.0], ["TopMetal1", 937.62, 1175.0], ["TopMetal1", 1013.22, 1175.0], ["TopMetal1", 1088.82, 1175.0], ["TopMetal1", 1164.42, 1175.0], ["TopMetal1", 1240.02, 1175.0], ["TopMetal1", 1315.62, 1175.0], ["TopMetal1", 1391.22, 1175.0], ["TopMetal1", 1466.82, 1175.0], ["TopMetal1", 1542.42, 1175.0], ["TopMetal1", 1618.02, 1175.0], ["TopMetal1", 1693.62, 1175.0], ["TopMetal1", 1769.22, 1175.0], ["TopMetal1", 1844.82, 1175.0], ["TopMetal1", 1920.42, 1175.0], ["TopMetal1", 1996.02, 1175.0], ["TopMetal1", 2071.62, 1175.0], ["TopMetal1", 2147.22, 1175.0], ["TopMetal1", 2222.82, 1175.0],
    ["TopMetal1", 30.42, 1275.0], ["TopMetal1", 106.02, 1275.0], ["TopMetal1", 181.62, 1275.0], ["TopMetal1", 257.22, 1275.0], ["TopMetal1", 332.82, 1275.0], ["TopMetal1", 408.42, 1275.0], ["TopMetal1", 484.02, 1275.0], ["TopMetal1", 559.62, 1275.0], ["TopMetal1", 635.22, 1275.0], ["TopMetal1", 710.82, 1275.0], ["TopMetal1", 786.42, 1275.0], ["TopMetal1", 862.02, 1275.0], ["TopMetal1", 937.62, 1275.0], ["TopMetal1", 1013.22, 1275.0], ["TopMetal1", 1088.82, 1275.0], ["TopMetal1", 1164.42, 1275.0], ["TopMetal1", 1240.02, 1275.0], ["TopMetal1", 1315.62, 1275.0], ["TopMetal1", 1391.22, 1275.0], ["TopMetal1", 1466.82, 1275.0], ["TopMetal1", 1542.42, 1275.0], ["TopMetal1", 1618.02, 1275.0], ["TopMetal1", 1693.62, 1275.0], ["TopMetal1", 1769.22, 1275.0], ["TopMetal1", 1844.82, 1275.0], ["TopMetal1", 1920.42, 1275.0], ["TopMetal1", 1996.02, 1275.0], ["TopMetal1", 2071.62, 1275.0], ["TopMetal1", 2147.22, 1275.0], ["TopMetal1", 2222.82, 1275.0],
    ["TopMetal1", 30.42, 1375.0], ["TopMetal1", 106.02, 1375.0], ["TopMetal1", 181.62, 1375.0], ["TopMetal1", 257.22, 1375.0], ["TopMetal1", 332.82, 1375.0], ["TopMetal1", 408.42, 1375.0], ["TopMetal1", 484.02, 1375.0], ["TopMetal1", 559.62, 1375.0], ["TopMetal1", 635.22, 1375.0], ["TopMetal1", 710.82, 1375.0], ["TopMetal1", 786.42, 1375.0], ["TopMetal1", 862.02, 1375.0], ["TopMetal1", 937.62, 1375.0], ["TopMetal1", 1013.22, 1375.0], ["TopMetal1", 1088.82, 1375.0], ["TopMetal1", 1164.42, 1375.0], ["TopMetal1", 1240.02, 1375.0], ["TopMetal1", 1315.62, 1375.0], ["TopMetal1", 1391.22, 1375.0], ["TopMetal1", 1466.82, 1375.0], ["TopMetal1", 1542.42, 1375.0], ["TopMetal1", 1618.02, 1375.0], ["TopMetal1", 1693.62, 1375.0], ["TopMetal1", 1769.22, 1375.0], ["TopMetal1", 1844.82, 1375.0], ["TopMetal1", 1920.42, 1375.0], ["TopMetal1", 1996.02, 1375.0], ["TopMetal1", 2071.62, 1375.0], ["TopMetal1", 2147.22, 1375.0], ["TopMetal1", 2222.82, 1375.0],
    ["TopMetal1", 30.42, 1475.0], ["TopMetal1", 106.02, 1475.0], ["TopMetal1", 181.62, 1475.0], ["TopMetal1", 257.22, 1475.0], ["TopMetal1", 332.82, 1475.0], ["TopMetal1", 408.42, 1475.0], ["TopMetal1", 484.02, 1475.0], ["TopMetal1", 559.62, 1475.0], ["TopMetal1", 635.22, 1475.0], ["TopMetal1", 710.82, 1475.0], ["TopMetal1", 786.42, 1475.0], ["TopMetal1", 862.02, 1475.0], ["TopMetal1", 937.62, 1475.0], ["TopMetal1", 1013.22, 1475.0], ["TopMetal1", 1088.82, 1475.0], ["TopMetal1", 1164.42, 1475.0], ["TopMetal1", 1240.02, 1475.0], ["TopMetal1", 1315.62, 1475.0], ["TopMetal1", 1391.22, 1475.0], ["TopMetal1", 1466.82, 1475.0], ["TopMetal1", 1542.42, 1475.0], ["TopMetal1", 1618.02, 1475.0], ["TopMetal1", 1693.62, 1475.0], ["TopMetal1", 1769.22, 1475.0], ["TopMetal1", 1844.82, 1475.0], ["TopMetal1", 1920.42, 1475.0], ["TopMetal1", 1996.02, 1475.0], ["TopMetal1", 2071.62, 1475.0], ["TopMetal1", 2147.22, 1475.0], ["TopMetal1", 2222.82, 1475.0],
]
