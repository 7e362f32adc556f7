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

.PHONY: all cases sim sim-all lint model unit ci early floorcheck xcheck signoff clean

all: place

# Test cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Top-level bench on the RTL (Verilator)
$(BUILD)/sim/Vavs_fmc_tb: $(RTL) $(BENCH) tb/models/sg13g2_slgcp_1.sv
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module avs_fmc_tb -Mdir $(BUILD)/sim -o Vavs_fmc_tb $(SIM_MODELS) $(RTL) $(BENCH) >$(BUILD)/sim/build.log 2>&1 \
		|| { tail -30 $(BUILD)/sim/build.log; exit 1; }

sim: $(BUILD)/sim/Vavs_fmc_tb
	$(BUILD)/sim/Vavs_fmc_tb +test=$(TEST) +period_ns=8.47 | tail -20

sim-all: $(BUILD)/sim/Vavs_fmc_tb
	@fail=0; for run in $$($(PYTHON) -c 'import json; print(" ".join(a.replace(" ", "%") for a in json.load(open("design.json"))["bench"]["plusargs"]))'); do \
		args=$${run//%/ }; last=$$($(BUILD)/sim/Vavs_fmc_tb $$args +period_ns=8.47 2>&1 | tail -1); \
		echo "$$args: $$last"; [ "$$last" = "BENCH PASS" ] || fail=1; done; exit $$fail

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module avs_fmc $(SIM_MODELS) $(RTL)

-include flow/flow.mk

# Sign-off groups that CI runs, and the early constraint check on the placed design
ci:
	bash .ci/checks.sh

clean:
	rm -rf $(BUILD)/sim
