# Korat-MC: RTL simulation, model, flow and sign-off
SHELL := /bin/bash
BUILD ?= build
NUM_THREADS ?= 8
PYTHON ?= python3
export NUM_THREADS

SRAM_V := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := -DFUNCTIONAL $(SRAM_V)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_V)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM_V)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(SRAM_V)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	tb/models/sg13g2_slgcp_1.sv
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
TEST ?= workload
SEED ?= 1

.PHONY: all cases sim sim-all sim-monitor-fault lint model ci xcheck xcheck-fault picture clean

all: place

# Test cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Top-level bench on the RTL (Verilator), with the probe monitor that reads
# the RTL's internal names
$(BUILD)/sim/Vavs_fmc_tb: $(RTL) $(BENCH) tb/models/sg13g2_slgcp_1.sv
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique --x-assign unique \
		+define+BENCH_PROBE_MONITOR \
		--top-module avs_fmc_tb -Mdir $(BUILD)/sim -o Vavs_fmc_tb $(SIM_MODELS) $(RTL) $(BENCH) >$(BUILD)/sim/build.log 2>&1 \
		|| { tail -30 $(BUILD)/sim/build.log; exit 1; }

sim: $(BUILD)/sim/Vavs_fmc_tb
	$(BUILD)/sim/Vavs_fmc_tb +test=$(TEST) +period_ns=8.47 | tail -20

sim-all: $(BUILD)/sim/Vavs_fmc_tb
	@fail=0; for run in $$($(PYTHON) -c 'import json; print(" ".join(a.replace(" ", "%") for a in json.load(open("design.json"))["bench"]["plusargs"]))'); do \
		args=$${run//%/ }; last=$$($(BUILD)/sim/Vavs_fmc_tb +verilator+seed+$(SEED) +verilator+rand+reset+2 $$args +period_ns=8.47 2>&1 | grep -v "^- " | grep -v "^\s*$$" | tail -1); \
		echo "$$args: $$last"; [ "$$last" = "BENCH PASS" ] || fail=1; done; exit $$fail

# The probe monitor must fail the sets run when the held heads miss the last
# readers of their lines, as they do at a hold delay of 19 cycles alone
sim-monitor-fault: $(BUILD)/sim/Vavs_fmc_tb
	-$(BUILD)/sim/Vavs_fmc_tb +verilator+seed+$(SEED) +verilator+rand+reset+2 +test=sets +hold_delay=19 +hold_sweep=0 \
		+period_ns=8.47 >$(BUILD)/sim/monitor_fault.log 2>&1
	grep "BENCH FAIL sets: held last readers in queue entries 0 to 3 by way 0 0 0 0" $(BUILD)/sim/monitor_fault.log
	! grep -q "BENCH PASS" $(BUILD)/sim/monitor_fault.log

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module avs_fmc $(SIM_MODELS) $(RTL)

include flow/flow.mk
include flow/views.mk
include flow/targets.mk
include flow/eco.mk
include flow/decks.mk

# Sign-off groups that CI runs, and the early constraint check on the placed design
ci:
	bash .ci/checks.sh

# Everything to GDS, the sign-off command in full and the project's own checks
.PHONY: signoff
signoff:
	bash flow/signoff.sh

clean:
	rm -rf $(BUILD)/sim

# Four-state reset check of the synthesised netlist in Icarus
CELLS_V := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
xcheck: $(BUILD)/avs_fmc/1_synth.v tb/xcheck_tb.v
	mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -DFUNCTIONAL -o $(BUILD)/xcheck/xcheck.vvp -s xcheck_tb tb/xcheck_tb.v $(BUILD)/avs_fmc/1_synth.v \
		$(CELLS_V) $(SRAM_V)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_V)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
		$(SRAM_V)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM_V)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		>$(BUILD)/xcheck/build.log 2>&1 || { tail -20 $(BUILD)/xcheck/build.log; exit 1; }
	vvp -n $(BUILD)/xcheck/xcheck.vvp | tee $(BUILD)/xcheck/run.log | tail -12
	grep -qx "XCHECK PASS" $(BUILD)/xcheck/run.log

# Murphi models of the reference cache (outside CI; needs the rumur package)
MURPHI := $(wildcard model/murphi/*.m)
model: $(MURPHI:model/murphi/%.m=$(BUILD)/murphi/%.log)
$(BUILD)/murphi/%.log: model/murphi/%.m
	mkdir -p $(BUILD)/murphi
	rumur --threads 4 --output $(BUILD)/murphi/$*.c $<
	gcc -O2 -mcx16 -o $(BUILD)/murphi/$* $(BUILD)/murphi/$*.c -lpthread
	timeout 600 $(BUILD)/murphi/$* >$@ 2>&1; status=$$?; tail -8 $@; [ $$status -eq 0 ] && grep -q "No error found" $@

# The same check on a copy of the netlist whose pred_valid register has lost
# its reset and holds its own value; it must report the unknown output.
xcheck-fault: $(BUILD)/avs_fmc/1_synth.v tb/xcheck_tb.v
	mkdir -p $(BUILD)/xcheck
	perl -0pe 's/(u_avg\.pred_valid\S*\s*\(\s*\.CLK\(clk\),\s*\.D\()[^)]*(\),\s*\.Q\(pred_valid\),\s*\.RESET_B\()core_rst_n\)/$${1}pred_valid$${2}1'"'"'b1)/s' $< >$(BUILD)/xcheck/fault.v
	! cmp -s $< $(BUILD)/xcheck/fault.v
	iverilog -g2012 -DFUNCTIONAL -o $(BUILD)/xcheck/fault.vvp -s xcheck_tb tb/xcheck_tb.v $(BUILD)/xcheck/fault.v \
		$(CELLS_V) $(SRAM_V)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_V)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
		$(SRAM_V)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM_V)/RM_IHPSG13_1P_core_behavioral_bm_bist.v >$(BUILD)/xcheck/fault.log 2>&1
	vvp -n $(BUILD)/xcheck/fault.vvp | tee $(BUILD)/xcheck/fault_run.log | grep XCHECK | tail -3
	grep -q "XCHECK FAIL" $(BUILD)/xcheck/fault_run.log

# Scan shift of the final netlist: every chain is flushed with a pattern
# longer than itself (Verilator, cell models written from the Liberty).
# The netlist and database are no prerequisites, so that these targets never
# start the flow; a missing file fails the check instead.
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_REPORT ?= $(FLOW_LOGS)/5_3_cts_scan.log
SCAN_DB ?= $(FLOW_RESULTS)/4_place.odb
SCAN_DIR = $(BUILD)/scan
SCAN_FAULT_CHAIN ?= 3
SCAN_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: scan-netlist scanflush scanflush-fault
scan-netlist:
	mkdir -p $(SCAN_DIR)
	@test -f $(SCAN_DB) || { echo "scan netlist: $(SCAN_DB) is missing"; exit 1; }
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST_OUT=$(SCAN_DIR)/$(basename $(notdir $(SCAN_DB))).v \
		openroad -no_init -exit tb/scan/write_netlist.tcl >$(SCAN_DIR)/write_netlist.log 2>&1 \
		|| { tail -20 $(SCAN_DIR)/write_netlist.log; exit 1; }
	@echo "netlist of $(SCAN_DB) in $(SCAN_DIR)/$(basename $(notdir $(SCAN_DB))).v"

scanflush:
	tb/scan/scan_flush.sh $(SCAN_NETLIST) $(SCAN_DIR)/flush $(SCAN_REPORT)

# The flush must fail on a copy in which one flop of chain SCAN_FAULT_CHAIN
# shifts from two places upstream, and must name that chain alone.
scanflush-fault:
	mkdir -p $(SCAN_DIR)/fault
	$(PYTHON) tb/scan/scan_chains.py --netlist $(SCAN_NETLIST) --liberty $(SCAN_LIBERTY) --report "$(SCAN_REPORT)" \
		--bench-file $(SCAN_DIR)/fault/good_chains.txt --listing $(SCAN_DIR)/fault/good_listing.txt >$(SCAN_DIR)/fault/good_trace.log
	$(PYTHON) tb/scan/break_chain.py --netlist $(SCAN_NETLIST) --listing $(SCAN_DIR)/fault/good_listing.txt \
		--chain $(SCAN_FAULT_CHAIN) --out $(SCAN_DIR)/fault/netlist.v
	! tb/scan/scan_flush.sh $(SCAN_DIR)/fault/netlist.v $(SCAN_DIR)/fault $(SCAN_REPORT) >$(SCAN_DIR)/fault/flush.log 2>&1
	grep -E "^scan (trace|flush): chain [0-9]+, .*FAIL" $(SCAN_DIR)/fault/flush.log
	[ "$$(grep -cE '^scan flush: chain [0-9]+, .*FAIL' $(SCAN_DIR)/fault/flush.log)" = 1 ]
	grep -qE "^scan flush: chain $(SCAN_FAULT_CHAIN), .*FAIL" $(SCAN_DIR)/fault/flush.log

# Layout picture of the placed design for the README
PICTURE_DB ?= $(BUILD)/avs_fmc/4_place.odb
picture: $(PICTURE_DB) flow/picture.py
	mkdir -p $(BUILD)/picture
	DB=$(PICTURE_DB) DEF=$(BUILD)/picture/layout.def openroad -no_init -exit flow/write_def.tcl >$(BUILD)/picture/def.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(BUILD)/picture/layout.def runs/layout.png
